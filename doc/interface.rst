Bowdene-DMA interface
=====================

Bowdene-DMA converts tensors between batch, sequence and head orders.
Software queues 256-bit descriptors through the register port on
``clk_reg``. The block reads the source over the AXI4 read master, places
each halfword at its destination position, and writes whole or partial
64-byte lines over the AXI4 write master. Everything that can be seen at
the ports and in the registers is specified here.

Ports
-----

All AXI and register signals are registered at the block boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.4 GHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``axr_ar*``
     - out
     -
     - core
     - AR channel: ``araddr[47:0]``, ``arid[7:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``,
       ``arqos[3:0]``, ``arvalid``; ``axr_arready`` is an input
   * - ``axr_r*``
     - in
     -
     - core
     - R channel: ``rdata[511:0]``, ``rid[7:0]``, ``rresp[1:0]``, ``rlast``,
       ``rvalid``; ``axr_rready`` is an output
   * - ``axw_aw*``
     - out
     -
     - core
     - AW channel, as AR with ``aw``
   * - ``axw_w*``
     - out
     -
     - core
     - W channel: ``wdata[511:0]``, ``wstrb[63:0]``, ``wlast``, ``wvalid``;
       ``axw_wready`` is an input
   * - ``axw_b*``
     - in
     -
     - core
     - B channel: ``bid[7:0]``, ``bresp[1:0]``, ``bvalid``; ``axw_bready`` is
       an output
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg
     - request strobe and write flag
   * - ``reg_addr[9:2]``
     - in
     - 8
     - reg
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``, ``reg_err``
     - out
     - 1
     - reg
     - answer strobes
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - reg
     - read data, valid with ``reg_ack``
   * - ``reg_irq``
     - out
     - 1
     - reg
     - interrupt level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32
     -
     - scan chains: 0 to 29 on ``clk_core``, 30 and 31 on ``clk_reg``

Register port
-------------

A request is a single-cycle pulse of ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` valid in that cycle. The block answers each
request with exactly one single-cycle pulse of ``reg_ack`` or ``reg_err``,
with ``reg_rdata`` valid in that cycle (zero for a write or an error). The
requester sends no new request before the answer. At the clock rates above,
the answer comes in the third ``clk_reg`` cycle after the request when the
register port serves it alone, and in the seventh to ninth when it takes a
round trip to the core. The first request after a register reset waits
while the port reloads its count of queued descriptors from the core, and
is answered by the eighth cycle, or by the sixteenth if it takes a round
trip.

A request that arrives while the register domain is in reset is dropped and
gets no answer. The register domain leaves reset on the fourth or fifth
rising edge of ``clk_reg`` after ``rst_reg_n`` rises, depending on where the
synchronizer resolves. A request sampled on the fifth edge or later is
served, and that fifth edge is the first cycle after the register reset
ends. A read of ``STATUS`` sampled on the second ``clk_reg`` edge after
``rst_core_n`` falls, or later, finds bit 0 at 1, and one sampled on the
fifth edge after ``rst_core_n`` rises, or later, finds it at 0. An answer
already on ``reg_ack`` or ``reg_err`` when either reset falls is still seen
at the next ``clk_reg`` edge, and its access has taken effect as answered
(a ``POP`` has removed its record, and a ``PUSH`` is counted in ``FLUSHED``
by a core reset).

Registers that hold core state (``PUSH``, ``QUEUED``, ``CPL``, ``POP``) are
served by a round trip to the core, and are answered only after the core has
taken the action. While ``STATUS`` bit 0 is 1, or if a core reset cuts off a
round trip, they answer with ``reg_err`` and nothing happens in the core.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0xB0DE0001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0: interrupt enable
   * - 0x008
     - ``STATUS``
     - R
     - \-
     - bit 0: core in reset (synchronized level); bit 1: a completion record
       is waiting (synchronized level)
   * - 0x00C
     - ``FLUSHED``
     - R, W clears
     - 0
     - number of pushed and unpopped descriptors abandoned by core resets;
       any write sets it to zero
   * - 0x010 to 0x02C
     - ``DESC0`` to ``DESC7``
     - RW
     - 0
     - descriptor staging, ``DESC0`` holds bits 31:0
   * - 0x030
     - ``PUSH``
     - W
     - \-
     - a write queues the staged descriptor; ``reg_rdata`` with the
       ``reg_ack`` holds its sequence number in bits 7:0; ``reg_err`` if 64
       descriptors are queued and not popped
   * - 0x034
     - ``QUEUED``
     - R
     - \-
     - descriptors pushed and not yet popped, 0 to 64
   * - 0x038
     - ``CPL``
     - R
     - \-
     - oldest completion record: bit 31 valid, bits 17:16 status, bits 15:8
       software tag, bits 7:0 sequence number
   * - 0x03C
     - ``POP``
     - W
     - \-
     - a write removes the oldest completion record; ``reg_err`` if there is
       none

Any other offset answers with ``reg_err``. A read of a write-only register
returns zero with ``reg_ack``, and a write of a read-only register is
ignored with ``reg_ack``, except ``FLUSHED``. Reads of ``PUSH`` and ``POP``
and writes of ``QUEUED`` and ``CPL`` are among these and take no round trip,
so they answer with ``reg_ack`` at all times. Bits that the table does not
name read as zero and ignore writes, and ``CPL`` reads as zero when there is
no record.

``reg_irq`` is high while ``CTRL`` bit 0 is set and a completion record is
waiting.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``opcode``
     - 0 ``CONVERT``, 1 ``UNPACK``, 2 ``DEINTERLEAVE``, 3 invalid
   * - 2
     - ``fp32``
     - element size: 0 BF16 (2 bytes), 1 FP32 (4 bytes)
   * - 5:3
     - ``src_order``
     - source order code
   * - 8:6
     - ``dst_order``
     - destination order code
   * - 9
     - ``fence``
     - start only after every earlier descriptor has all its write
       responses
   * - 15:10
     - reserved
     - must be zero
   * - 23:16
     - ``tag``
     - software tag, returned in the completion record
   * - 27:24
     - ``cache``
     - ``arcache`` and ``awcache``
   * - 30:28
     - ``prot``
     - ``arprot`` and ``awprot``
   * - 31
     - reserved
     - must be zero
   * - 47:32
     - ``b``
     - batch size B
   * - 63:48
     - ``s``
     - sequence length S
   * - 79:64
     - ``h``
     - heads H
   * - 95:80
     - ``d``
     - head dimension D, in elements
   * - 143:96
     - ``src_base``
     - source base byte address
   * - 147:144
     - ``qos``
     - ``arqos`` and ``awqos``
   * - 159:148
     - reserved
     - must be zero
   * - 207:160
     - ``dst_base``
     - destination base byte address
   * - 223:208
     - ``seq_offset``
     - ``UNPACK``: first token of the sequence in the packed source
   * - 239:224
     - ``seq_len``
     - ``UNPACK``: tokens in the sequence
   * - 255:240
     - ``pad_len``
     - ``UNPACK``: tokens in the padded destination

Order codes name the three outer dimensions from outermost to innermost;
D is always innermost and contiguous.

.. list-table::
   :header-rows: 1

   * - Code
     - Layout
     - Row index of element (b, s, h)
   * - 0
     - B S H D
     - (b * S + s) * H + h
   * - 1
     - B H S D
     - (b * H + h) * S + s
   * - 2
     - S B H D
     - (s * B + b) * H + h
   * - 3
     - S H B D
     - (s * H + h) * B + b
   * - 4
     - H B S D
     - (h * B + b) * S + s
   * - 5
     - H S B D
     - (h * S + s) * B + b

Element (b, s, h, d) lies at ``base + E * (row * D + d)``, where E is the
element size in bytes.

Operations
----------

``CONVERT`` copies every element (b, s, h, d) with b < B, s < S, h < H and
d < D from its source position under ``src_order`` to its destination
position under ``dst_order``.

``DEINTERLEAVE`` is ``CONVERT`` with the source index taken with b and s
exchanged: the source element (b, s, h, d) lies where ``src_order`` places
(s, b, h, d) of a tensor with sizes S, B, H, D. With ``src_order`` 0 the
source is token-interleaved (S B H D).

``UNPACK`` treats a token as a row of H * D elements. Token t < ``seq_len``
of the destination is token ``seq_offset + t`` of the source. Tokens
``seq_len`` to ``pad_len - 1`` of the destination are written as zeros. B,
S and the order codes are not used.

Only bytes of the destination tensor are written, and every other byte of
memory keeps its value. The source and destination of a descriptor must not
overlap.

A descriptor is invalid, and completes with status 2 without any AXI
traffic, when any of these holds:

- ``opcode`` is 3, or an order code used by the opcode is 6 or 7
- a reserved field is not zero
- B, S, H or D is zero (``CONVERT``, ``DEINTERLEAVE``), or H, D or ``pad_len``
  is zero, or ``seq_len`` exceeds ``pad_len`` (``UNPACK``)
- ``src_base`` or ``dst_base`` is not a multiple of the element size
- the source or destination range runs past 2^48, which a range of n bytes
  from address a does when a + n > 2^48, n = 0 included (the source range
  of an ``UNPACK`` with ``seq_len`` 0 is empty and lies at token
  ``seq_offset``)

Completion
----------

Each descriptor ends with one completion record, and records are popped in
push order. The oldest record is that of the earliest-pushed descriptor
that has not been popped. It is shown by ``CPL`` and removed by ``POP`` only
once that descriptor has completed, and "a record is waiting" (``STATUS``
bit 1, ``reg_irq``) means exactly that. A later descriptor that completes
first waits behind it. The sequence number counts pushes modulo 256 from 0
after both resets together. A ``PUSH`` answered with ``reg_err`` because of
a core reset may still have used a sequence number, and ``FLUSHED`` counts
only acknowledged pushes.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done, every destination byte written
   * - 1
     - error: an R beat or a B response came back with a non-OKAY response
   * - 2
     - invalid descriptor, nothing read or written
   * - 3
     - reserved

A descriptor completes when all its writes have their B responses. If it
is then the oldest descriptor not popped, its record is in ``CPL``,
``STATUS`` bit 1 reads 1 and ``reg_irq`` is high (with ``CTRL`` bit 0 set)
at most eight ``clk_core`` cycles and four ``clk_reg`` cycles (under 22 ns)
after its last B response.

Each context writes its own part of a destination line (see Ordering). The
part that a context writes is written with all strobes low, and keeps its
old contents, when it receives data from an R beat with an error response.
Other parts, that of another context in the same line included, are written
normally. A B response with an error leaves the outcome of that burst to
the fabric.

AXI read master
---------------

Every read burst is ``INCR`` (``arburst`` 1) of 64-byte beats (``arsize`` 6)
with ``arlen`` 0 to 3, starts on a 64-byte boundary, and never crosses a
4 KB boundary. Each outstanding burst has its own ``arid``, so up to 256
bursts are outstanding and R beats of different IDs may come back in any
order and interleaved. An ID is reused only after the last beat of its
burst has been taken. ``arcache``, ``arprot`` and ``arqos`` come from the
descriptor.

AXI write master
----------------

Every write burst is ``INCR`` of 64-byte beats with ``awlen`` 0 to 3, starts
on a 64-byte boundary, and never crosses a 4 KB boundary. ``awid`` is the
descriptor's queue slot (0 to 63). Slots are taken in push order, from 0
after every core reset, while the sequence number runs on. ``wstrb`` marks
exactly the bytes of the line that the beat's context writes, and is all
low for a part that received error data (see Completion). W beats follow
their AW in order, and a W beat never precedes its AW. ``bready`` is high
whenever the block is not in a combined reset.

Ordering
--------

- Descriptors run in queue order as far as their starts go, and several can
  be active at once. Without ``fence``, a descriptor may read bytes that an
  earlier descriptor has not yet written, and may write bytes that an
  earlier descriptor still reads. The reader then gets either value per
  byte. With ``fence``, the descriptor starts only after every earlier
  descriptor has all its B responses, so it reads their results.
- Two contexts of one descriptor write disjoint bytes; where their ranges
  meet inside one line, both write that line with disjoint strobes, in
  either order.
- Two descriptors without ``fence`` that write the same byte leave either
  value.
- A write to ``PUSH`` and a completion that meet in one cycle are both
  served; the order of records is still the push order.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and must each
be held low for at least 32 ns (eight ``clk_reg`` cycles, 45 ``clk_core``
cycles) with both clocks running. After power-up both must be low together
for at least 32 ns, because only the combined reset clears the AXI port
layer, whose counts and offers are random until then.

- Core reset alone: every queued and active descriptor is abandoned and
  produces no completion record. The register port acts on the reset at
  the third ``clk_reg`` edge after ``rst_core_n`` falls, or the fourth when
  its synchronizer resolves late. An access answered before that edge has
  taken effect as answered, and at that edge ``FLUSHED`` grows by the
  number of descriptors pushed and not popped. The AXI port layer keeps
  running and acts on the reset at the third ``clk_core`` edge after
  ``rst_core_n`` falls, or the fourth when its synchronizer resolves late.
  An AR, AW or W beat first offered before that edge is a normal transfer,
  and a W beat keeps its strobes. From that edge on every AR or AW offered
  stays offered until it is accepted, an open W burst is finished with all
  strobes low, and every R beat and B response still owed is accepted and
  dropped. Each side waits only for itself, because stale R beats, W beats
  and B responses stay on their own side. A new AR waits until the offered
  AR is accepted and no R beat is owed, and a new AW waits until the
  offered AW is accepted and no W beat or B response is owed, so a fenced
  descriptor is not ordered after abandoned writes. ``PUSH``, ``QUEUED``, ``CPL`` and ``POP`` answer with
  ``reg_err`` while ``STATUS`` bit 0 is 1.
- Register reset alone: the registers return to their reset values, and
  ``reg_irq`` falls at the first ``clk_reg`` edge after ``rst_reg_n``
  falls, or the second when the fall comes just before the first. The core
  goes on with the queued descriptors and keeps their completion records
  and the queued count. A register access cut off by the reset has no
  answer, and software finds its outcome from ``QUEUED`` and from the
  sequence number in ``CPL``. The register port keeps its count of queued
  descriptors through the reset and then reloads it from the core. A core
  reset whose ``rst_core_n`` falls after the second ``clk_reg`` edge after
  ``rst_reg_n`` rises is counted in ``FLUSHED``. One that falls earlier,
  while ``rst_reg_n`` is low included, may be left out. If the register
  reset cut off a ``PUSH`` or ``POP`` that the core had taken, a core reset
  that falls before the ninth ``clk_reg`` edge after ``rst_reg_n`` rises
  may add one descriptor too few (``PUSH``) or one too many (``POP``),
  because the reload has not yet corrected the count.
- Both resets count as together when both are low at once for at least
  32 ns, and as two separate resets when they overlap for at most 26 ns.
  An overlap between the two must not be used. The combined reset of the AXI
  port layer is asserted after both have been seen low together for 40
  ``clk_core`` cycles, and the synchronizers move that count by up to four
  cycles either way.
- Both resets together reset the whole block, including the AXI port layer
  and the sequence number. The fabric ports must be reset while both resets
  are low together, so that the fabric owes and offers nothing when the port
  layer leaves its reset.
