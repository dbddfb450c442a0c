Protocol models
===============

Two Murphi models check the parts of the block whose ordering rules can go
wrong in ways that simulation rarely reaches. ``model/axi_order.m`` is a model
of the messages between the block and the two fabrics: read IDs, R beats, AW,
W and B, descriptors, the fence and a core reset alone. ``model/rob_pipeline.m``
is a cycle-by-cycle model of the return pipeline and the reorder buffer, from
the R port flops to the retire read. Both were written from the Bowdene-DMA
plan, the Bowdene-DMA interface, the sections Units and pipeline, Reorder
buffer, and Clocks, resets and modes of the Bowdene-DMA architecture, and
findings O2, L1 and L2 of the Design review of the block plan.

We run them with rumur (Debian package ``rumur``, version 2025.02.02 here).
They are not part of CI. The targets are in the make include
``model/model.mk``, which also runs on its own with ``make -f model/model.mk``.

.. code-block:: sh

   make model          # the design, every run must pass
   make model-faults   # broken variants, every run must fail
   make model-run MODEL_NAME=rob_pipeline MODEL_SET="FAULT=4"

Each run copies the model to ``build/model/<run>/`` with its constants set by
``sed``, generates C with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16 ... -lpthread`` and runs it. A run whose checker reports an
error, or leaves a ``cover`` unreached, exits non-zero and stops make.

Runs of the design
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Model and constants
     - States
     - Check time
   * - ``axi_order``
     - ``axi_order.m``
     - 731,422
     - 18 s
   * - ``rob_shift``
     - ``rob_pipeline.m``, shifted copy, four ROB rows
     - 205,683
     - 11 s
   * - ``rob_d72``
     - ``SCENARIO=2``, four rows
     - 935,587
     - 55 s
   * - ``rob_shift_reuse``
     - ``NUM_ROW=3 IDLE_CYCLES=4``
     - 1,195,006
     - 57 s
   * - ``rob_d72_reuse``
     - ``SCENARIO=2 NUM_ROW=3 IDLE_CYCLES=4``
     - 1,554,956
     - 74 s
   * - ``rob_claim_shift``
     - ``WRITE_BUFFER=2 WB_DEPTH=7``
     - 212,921
     - 11 s
   * - ``rob_claim_d72``
     - ``WRITE_BUFFER=2 WB_DEPTH=7 SCENARIO=2``
     - 972,035
     - 52 s

The check times are for four threads on this machine. With generation and
compilation (about ten seconds a run) ``make model`` took 5.8 minutes, and
``make model-faults`` 3.7 minutes. No run is near the five-minute limit, so
nothing had to be cut for time. The sizes are the smallest at which requests
collide, and what they leave out is listed with each model.

AXI ordering model
------------------

The model has two contexts, three read IDs, two descriptor queue slots (which
are also the two AWID values), two destination lines per descriptor, and read
and write bursts of one or two beats. Software pushes descriptors with or
without ``fence`` and pops completion records. A descriptor starts on a free
context in queue order, and a fenced one only when every earlier descriptor
has completed. The read side takes any free ID, writes its tag and offers the
AR. The fabric takes offers when it likes, returns the beats of outstanding
bursts in any order and interleaved, and returns B responses in any order
across IDs and in order within one ID. The write side retires lines in
sequence, offers an AW for one or two ready lines and sends the W beats after
the AW has been taken.

A core reset alone can come in any state, at most twice in a run. It clears
the core (queue, contexts, IDs, tags and the beat in the port flops), and
leaves the AXI port layer running. The port then drains as the interface
states, holding its offers, dropping every R beat and B response still owed,
and finishing every W beat owed with zero strobes. New AR and AW wait until
the whole drain is done. That is stricter than the block, whose read port
waits only for the read side's drain and whose write port only for the
write side's (interface specification, Resets), so the model does not
cover a new AR that goes out while abandoned B responses are still owed.

Every burst carries its address (descriptor slot and line) as its data, and a
ghost bit marks the bursts cut off by a reset. The checks are:

- Ownership. The fabric never sees an AR for an ID with a burst
  outstanding, and every burst outstanding at the fabric matches the tag of
  its ID.
- Data. An R beat merges only into the line of its own address, never into a
  line that already has its data, and never when it belongs to an abandoned
  descriptor.
- Order. Every W beat carries the line of its address, so lines leave in
  sequence.
- Protocol. No W beat comes before its AW, WLAST is on the right beat, zero
  strobes go only to abandoned bursts, and an AR or AW offer stays until it
  is taken.
- Unexpected messages. An R beat for an ID with nothing outstanding, an R
  beat or B response that the port does not owe, and a B response for a
  descriptor with no AW outstanding are errors.
- Accounting. A descriptor completes only when no write of it is owed
  anywhere. A fenced read reaches the fabric only after every earlier
  descriptor has completed and every abandoned write has its B.
- Deadlock. From every state, a state with nothing queued, owed or offered
  can be reached. This is a ``liveness`` property, and rumur's own deadlock
  check is off.

Eight ``cover`` statements confirm that the run reaches an offered AR held
through a core reset, an open W burst finished with zero strobes, two bursts
interleaved, a later line ready first, a fenced descriptor held back, a
descriptor waiting for a drain, all IDs in use, and two AWs of one descriptor
owed at once.

The model leaves out the register side, descriptor fields and errors, RRESP
and BRESP errors, the split of one descriptor over several contexts, bursts
of three and four beats, the 4 KB split, and both resets together. A core
reset is a single step followed by a release, so its length is not modelled.

ROB merge pipeline model
------------------------

The model follows one core clock per step. Two contexts run the same walk in
lockstep and issue one AR a cycle in turn over three read IDs. Each cycle the
fabric presents the next beat of any outstanding burst or, at most
``IDLE_CYCLES`` times in a run, nothing. The stages are those of the plan:

.. list-table::
   :header-rows: 1

   * - Cycle
     - In the model
   * - 0
     - beat in the port flops, RREADY a flop loaded from the credit
   * - 1
     - tag read by RID, per-ID beat count, ID released after the last beat
   * - 2
     - line offset ``j``, ROB line from ``line0`` or ``next_group``, quarter
       coverage, first contribution
   * - 3
     - contributions registered per bank
   * - 4
     - bank queue, reorder read of the partial quarters
   * - 5
     - merge and forwarding
   * - 6
     - write, count lowered

The tables are all there: tag entries per ID, the two tag RAMs (the ID
allocator avoids the RAM being read), the group list of each context and the
free list (the allocator may hand out any free row), line counts, the four
banks of four data RAMs at the rotation ``(q + r + c) mod 4``, the mask RAM
port, and the ready query and retire read. Allocation takes one line a cycle
before the AR that covers it, and the retire side reads one line a cycle in
each context's sequence.

Data is abstract. A RAM cell holds the line that wrote it and the set of that
line's contributions whose halfwords it contains. A quarter read from a cell
of another line counts as empty. At each retire read every quarter must hold
exactly the contributions that cover it. At the tag stage the beat's
placement from the tag (``first``, ``last``, ``shift``, ``j`` and
``next_group``) must match the halfword range that the workload gives it.

There are two walks, both with five destination lines and six source beats
per context:

- ``SCENARIO=1``, a contiguous copy shifted by 4 halfwords. Every line has
  two contributions that both cover quarter 0 in part. Bursts have two beats,
  and the one for beats 4 and 5 runs from line 3 into the next group.
- ``SCENARIO=2``, two rows of D = 72 BF16 whose source starts 1 and 13
  halfwords into a line, one burst of three beats per row. Line 2 has three
  contributions, two of which share quarter 3.

With four ROB rows the two contexts hold two groups each and no row is
reused. With three rows the last group of one context waits for a group that
the other context frees, so rows are reused with old data in them.

The checks are the 8-cycle bound (and, with the write buffer, that no merge
waits), the data at retirement, the placement at the tag stage, that a merge
only reaches a line still waiting for it, that the ID allocator never hands
out an ID whose burst is outstanding, no write buffer overflow, and with
``CHECK_RATE`` that RREADY is never low while the fabric owes a beat. A cycle
that changes nothing is reported as a deadlock, and at the end of each run
every line, group and ID must be free. Cover statements confirm that the
runs reach bursts of one context returned out of order, beats of both
contexts back to back, forwarding from cycle 6, a third contribution merged
(D = 72), the write buffer in use and at its peak (four rows), and a context
waiting for a free group (three rows).

``WRITE_BUFFER`` selects how merges write:

.. list-table::
   :header-rows: 1

   * - Value
     - Merge writes
     - RREADY
   * - 0
     - to the RAM in cycle 6, a reorder read waiting while its RAM is
       written
     - high, or a count of beats (``CREDITS``)
   * - 1
     - through a buffer per data RAM, drains going before merge writes
     - from the possible growth of each buffer (see The write buffer)
   * - 2
     - through a buffer per data RAM, in the order of the plan's Bank
       scheduling (merge reads, merge writes, retire reads, drains)
     - from the beats that may still claim an entry, as in the plan's Merge
       bound and full rate

The model leaves out UNPACK padding, RRESP errors, the mask RAM contents (only
its port is modelled), the W side after the retire read, more than two
contexts, more than three IDs and four ROB rows, and halfword values (data
is tracked per quarter, by contribution). A retire read takes its four RAMs
in one cycle, where the plan also allows several.

Findings
--------

**Without a write buffer the 8-cycle bound is missed at full rate.** Both
walks fail with two contexts and ordinary interleaving, with no fabric idle
cycles needed. The failure is shorter than the ten accesses in nine slots of
the plan's Merge bound and full rate, which needs more lines in one bank
than the model holds. A read-modify-write can read its quarter only in a
cycle in which no cycle-6 write goes to that RAM, and a contribution that
covers whole quarters writes all four data RAMs of its bank. One cycle behind
the head of the in-order bank queue and two cycles of writes to its RAM are
enough to push a read-modify-write past cycle 6.

**Three beat credits are the most that keep the bound, not four.** We
modelled RREADY from a count of beats holding a credit from capture until
their contributions have issued from the bank queues. With 4, 5 or 6 credits
the bound is still missed. With 3 it holds, and since a beat holds its credit
for at least the five cycles from capture to issue, R runs at 0.6 lines a
cycle at best. The plan's Merge bound and full rate gives four credits and
0.8, and should be corrected, although its conclusion that credits alone
cannot give both stands.

**A write buffer per data RAM keeps the bound, the data and full rate.**
With a buffer no merge ever waits, so every merge is written, to its RAM or
to its buffer, in cycle 6. The depth needed for RREADY never to fall depends
on the order of the RAM ports and on the credit rule.

.. list-table::
   :header-rows: 1

   * - Rules
     - Depth with no refused beat
     - Refused at
     - Deepest seen
   * - plan's Bank scheduling order, credit on beats that may claim an entry
       (``WRITE_BUFFER=2``)
     - 7
     - 6
     - 2
   * - drains before merge writes, credit on possible growth
       (``WRITE_BUFFER=1``)
     - 5
     - 4
     - 2

The deepest buffer seen in any run held 2 quarters (``WB_PEAK=3`` leaves its
``cover`` unreached), so the depth is set by the credit, which must allow for
the beats whose banks are still unknown when RREADY is loaded. Taking drains
before merge writes, and counting only the cycles in which a buffer can
grow, saves two entries per RAM (32 entries, about 4,400 flops).

**The first contribution must be decided with the writes in flight.** The
count is lowered in cycle 6, so a second contribution that reaches the bank
queue one or two cycles after the first still sees the count at its
allocated value. Deciding by the count alone writes the partial quarter
without a read and loses the first contribution's halfwords. The plan's
``started`` flag, set as the first contribution enters the bank queue, is
correct. The model decides it from the count and the contributions in cycles
5 and 6, and checks that this agrees with a decision in cycle 2 from the
contributions ahead.

**A context must be able to hold two groups.** A burst can run from the last
line of one group into the next, and all its lines are allocated before the
AR. With a cap of one group per context the context waits for its own group
to retire, and the run hangs. The plan's cap of 64 groups is well clear.

**The context term of the rotation is not needed for the bound.** With the
write buffer, the rotation ``(q + r) mod 4`` passes every check in both walks
(``MODEL_SET="FAULT=4"`` and ``"FAULT=4 SCENARIO=2"``), and the buffers
peak at one quarter instead of two. We keep ``(q + r + c) mod 4``, which
costs nothing.

The AXI ordering model found no fault in the rules of the interface. Each
rule of the drain is needed, as the broken variants show.

The write buffer
----------------

With ``WRITE_BUFFER=1`` the RTL must do the following. It differs from the
plan's Bank scheduling in the order of drains and merge writes and in the
credit. Sizes are estimates from flop counts only.

- Every data RAM has a buffer of 5 entries, each a row address and a
  128-bit quarter, about 11,000 flops for the sixteen buffers. No merge
  waits, so the bank queue holds only the contribution in cycle 4, and the
  slack cycles 7 and 8 are not used.
- A contribution issues its reorder read in cycle 4 without waiting, merges
  in cycle 5 and writes in cycle 6. The write goes to the RAM when that RAM
  has no merge read and no drain in that cycle, and otherwise into the RAM's
  buffer, replacing an entry of the same row if there is one.
- In every cycle without a merge read, a RAM with buffered entries writes its
  oldest entry. So a RAM with entries never takes a cycle-6 write directly,
  and an older copy is never written over a newer one.
- The merge takes, for each partial quarter, the newest copy: the cycle-6
  write of the same line in that cycle, then the buffer entry of the row,
  then the RAM data read in cycle 4.
- The count is lowered by the cycle-6 write, wherever it goes. A line is
  ready when its count is zero.
- A retire read takes each quarter from the buffer when the row is there, and
  otherwise needs the RAM free of merge reads, cycle-6 writes and buffered
  entries in that cycle. Entries of a retired row are dropped.
- A contribution is the first of its line if the count is at its allocated
  value and no contribution of the same line is in cycle 5 or 6 when it
  reaches the bank queue. The same answer is available in cycle 2 by
  comparing with the contributions ahead of it in cycles 3 to 6, because
  they move in order. The model checks that the two agree.
- RREADY for the next cycle is high when, for every data RAM, the buffered
  entries plus the possible growth are at most 5. A buffer only grows in a
  cycle in which its RAM is read by a merge while the merge issued two cycles
  earlier writes it. The possible growth counts one for the beat that may be
  taken next, one for the beat in the port flops if a cycle-2 contribution
  of the bank writes the RAM, one for the beat at the tag read if a cycle-3
  contribution does, and one for each cycle-2, cycle-3 or cycle-4
  contribution that will read the RAM (not the first of its line, a partial
  quarter there) while the contribution two cycles ahead of it writes the
  RAM. All of these are taken from what the stages will hold in the next
  cycle.
- Assertions in the RTL: no buffer overflows, and no merge waits.

With the plan's order and credit (``WRITE_BUFFER=2``) the same checks pass
with 7 entries per RAM, about 15,300 flops.

Decisions
---------

These are the points the models had to settle. Several agree with what the
plan now states, and are listed so that the specification has them in one
place.

- The AXI port layer stays out of a core reset alone. Its RREADY and BREADY
  stay high and its offered AR and AW stay offered through the reset. This
  follows the interface (Resets) and AXI. The architecture's note that the
  port's valid and ready outputs stay low during the reset applies only to
  both resets together.
- The port counts a read or write only at the pin handshake. It owes an R
  burst until its RLAST and a B for every AW taken. The drain ends when no
  offer is held and no R burst, B response or W beat is owed.
- A beat in the port flops when the core reset asserts is lost with the
  return pipeline. It has been counted, so the drain does not wait for it.
- Every W beat owed at the reset is sent with all strobes low and the right
  WLAST, for the open burst and for every AW taken or still offered.
- AWID is the queue slot and the sequence number runs on through a core
  reset, so a new descriptor can get the slot of an abandoned one whose B is
  still owed. Holding new AW until the write side's drain is done is what
  keeps their B responses apart. The model also holds new AR until then,
  which orders a fenced descriptor after every abandoned write. The block's
  read port does not wait for the write side, so there a fenced descriptor
  is not ordered after abandoned writes.
- An ID is released after the tag read of its last beat, not at the RLAST
  handshake.
- A W beat is sent only after its AW has been taken.
- In the pipeline, one contribution issues per bank per cycle, in order. The
  mask RAM write of an allocation yields to a retire read in the same bank,
  as the plan has it. With ``WRITE_BUFFER=1`` the retire read yields to
  merges and drains.
- The per-context group cap is at least two.

Broken variants
---------------

Each property was seen to fail once. The switches are constants of the
models, set by ``make model-faults``.

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Broken rule
     - Reported
   * - ``axi_order FAULT=1``
     - ID released at its first beat
     - ``an ID is owned by one burst``
   * - ``axi_order FAULT=2``
     - ID released at the RLAST handshake, before the tag read
     - ``R beat merged into the wrong line``
   * - ``axi_order FAULT=3``
     - any ready line retired first
     - ``W beat data does not match its address``
   * - ``axi_order FAULT=4``
     - W beat sent while its AW is still offered
     - ``W beat before its AW``
   * - ``axi_order FAULT=5``
     - descriptor completes without its B responses
     - ``descriptor completed with writes still owed``
   * - ``axi_order FAULT=6``
     - no drain after a core reset
     - ``R beat for an ID with nothing outstanding``
   * - ``axi_order FAULT=7``
     - fence ignored
     - ``fenced read before an earlier descriptor completed``
   * - ``axi_order FAULT=8``
     - offered AR withdrawn at a core reset
     - ``offered AR held until taken``
   * - ``axi_order FAULT=9``
     - drain does not finish the W beats owed
     - ``everything drains`` (liveness)
   * - ``axi_order FAULT=10``
     - drain passes B responses to the core
     - ``B response for no outstanding AW``
   * - ``rob_pipeline WRITE_BUFFER=0``
     - no write buffer, both walks
     - ``beat merged later than 8 cycles after capture``
   * - ``rob_pipeline WRITE_BUFFER=0 CREDITS=4``
     - no write buffer, four beat credits
     - ``beat merged later than 8 cycles after capture``
   * - ``rob_pipeline WRITE_BUFFER=0 CREDITS=3``
     - no write buffer, three beat credits
     - ``R beat refused``
   * - ``rob_pipeline FAULT=1``
     - ID released at capture of the last beat
     - ``an ID is owned by one burst``
   * - ``rob_pipeline FAULT=2``
     - first contribution decided by the count alone
     - ``line retired with wrong data``
   * - ``rob_pipeline FAULT=3``
     - no forwarding from cycle 6 to cycle 5
     - ``line retired with wrong data``
   * - ``rob_pipeline FAULT=5``
     - retire read ignores the write buffer
     - ``line retired with wrong data``
   * - ``rob_pipeline FAULT=6 WB_DEPTH=1``
     - credit without the beats whose targets are unknown
     - ``write buffer overflow``
   * - ``rob_pipeline FAULT=7``
     - ``next_group`` ignored
     - ``beat placed in the wrong ROB line``
   * - ``rob_pipeline FAULT=8``
     - allocated count one short
     - ``merge into a line that is not waiting for it``
   * - ``rob_pipeline WB_DEPTH=4``
     - buffer one entry short
     - ``R beat refused``
   * - ``rob_pipeline WRITE_BUFFER=2 WB_DEPTH=6``
     - plan's order, buffer one entry short
     - ``R beat refused``
   * - ``rob_pipeline GROUP_CAP=1``
     - one group per context
     - ``deadlock``

Without a buffer, ``WRITE_BUFFER=0 CREDITS=3 CHECK_RATE=false`` passes, which
is how we know that three credits keep the bound.

Bench scenarios
---------------

Each counterexample becomes a test. Cycles count from the capture of the
first R beat, and ``c0.b3`` is beat 3 of context 0's walk. In the shifted
copy the source starts at halfword 28 of a line, and context 0 starts at
bank 0 and context 1 at bank 1. Every test checks every destination byte and
asserts the 8-cycle bound.

#. Shifted copy, two contexts of five lines in lockstep, bursts of two beats,
   rows 0 and 2 for context 0 and rows 1 and 3 for context 1. R beats are
   captured as 0 ``c0.b0``, 3 ``c0.b1``, 4 ``c0.b2``, 5 ``c1.b0``, 6
   ``c0.b3``, 7 ``c1.b1``, 8 ``c1.b2``, 9 ``c1.b3``, 10 ``c0.b4``, 11
   ``c1.b4``, 12 ``c1.b5``, 13 ``c0.b5``. Without a write buffer, the second
   contribution of context 1's line 1 (from ``c1.b2``) waits in bank 2 one
   cycle behind the first contribution of its line, then a cycle for the
   full-line write of context 0's line 2 and a cycle for the first write of
   its own line, and misses the bound.
#. D = 72 BF16, two rows per context with the source 1 and 13 halfwords into
   a line, rows 0 and 1 for context 0 and 2 and 3 for context 1. Captures 0
   ``c0.b0``, 1 ``c1.b0``, 2 ``c0.b1``, 3 ``c0.b2``, 5 ``c1.b1``, 6
   ``c0.b3``, 7 ``c1.b3``, 9 ``c1.b4``, 10 ``c0.b4``, 11 ``c1.b2``, 12
   ``c0.b5``, 13 ``c1.b5``. Without a write buffer, the last contribution of
   context 0's line 3 (5 halfwords of quarter 3) misses the bound behind its
   own line's first write and context 1's write to the same RAM.
#. Shifted copy, rows 0 and 1 for context 0 and 3 and 2 for context 1, so
   that the split quarters of context 0's line 1 and context 1's line 0 are
   in the same RAM of bank 1. Beats captured one a cycle as ``c0.b0``,
   ``c1.b0``, ``c0.b1``, ``c1.b1``, ``c0.b2``, ``c0.b3``, ``c1.b2``. RREADY
   must stay high (it drops with a 4-entry buffer).
#. Shifted copy with back-to-back beats of one burst, so that the two
   contributions of a line reach the bank queue in consecutive cycles
   (captures 0 ``c0.b0``, 1 ``c1.b0``, 2 ``c0.b1``, 3 ``c1.b1``, 4 ``c0.b2``,
   5 ``c0.b3``, 6 ``c1.b2``, 7 ``c1.b3``, 8 ``c0.b4``, 9 ``c0.b5``). This
   covers the first-contribution rule and forwarding from cycle 6.
#. A line retired while its last quarter write is still in the write buffer
   (captures 0 ``c0.b0``, 1 ``c0.b1``, 2 ``c1.b0``, 3 ``c1.b1``, 4
   ``c0.b2``, 5 ``c1.b2``, 6 ``c0.b3``, 7 ``c0.b4``, 8 ``c1.b3``, 9
   ``c0.b5``, 10 ``c1.b4``, 11 ``c1.b5``). The retire read must forward it.
#. A context at its group cap whose next burst runs from the last line of a
   group into a new group. It must wait only for its oldest group to retire.
#. Three read IDs in use and the fabric returns the last beat of one burst
   when the read side is waiting for an ID. The new burst must not overwrite
   the tag before that beat's tag read. The slave model flags an AR for an
   ID whose RLAST has not been taken.
#. A core reset alone while ARVALID is high and ARREADY low. The slave takes
   the AR only after the reset has ended and then returns its R. The block
   must hold ARVALID and its address until the handshake, accept and drop
   the R, and send no new AR until then.
#. A core reset alone with a 4-beat write burst half sent and a further AW
   still offered. The block must finish both bursts with WSTRB zero and WLAST
   on the fourth beat, drop their B responses, and send no new AW until
   then. A descriptor pushed after the reset that gets the same queue slot
   (AWID) completes only after its own B.
#. Two descriptors, the second fenced and reading the first's destination,
   with the slave holding B for 100 cycles. No AR of the second may appear
   before the last B of the first, and its data must be the first's result.
#. A descriptor whose second line's R beat returns before the first's. The
   first AW must carry line 0's data.
#. The slave holds AWREADY low for 20 cycles with WREADY high. No W beat may
   appear before its AW.
#. The slave delays every B by 100 cycles. No completion record may appear
   before the last B of its descriptor.

What was not checked
--------------------

- The case in the plan's Merge bound and full rate, five lines of one bank
  with their split quarters in one RAM completed by five successive beats,
  needs more lines per bank than the model holds. With the write buffer those
  five merges read in five successive cycles and never wait, but whether the
  credit refuses a beat in that case was not modelled.
- More than two contexts, three IDs and four ROB rows, and fabric idle cycles
  beyond two (four with three rows). The depths of 5 and 7 are shown only for
  these sizes, and the credit rules are what keep the buffers safe beyond
  them.
- A write buffer shared by the four banks that takes partial quarters in
  cycle 4 and leaves the read-modify-write to its drains is a different
  design, and these models do not cover it.
- Walks other than the two above, UNPACK padding and RRESP errors in the
  pipeline model, and both resets together in the message model.
