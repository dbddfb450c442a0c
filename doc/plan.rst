Bowdene-DMA plan
================

.. This is the working draft of the micro-architecture. The sections
   below are binding for the RTL.

Design
------

Bowdene-DMA is a strided tensor layout converter for the training
accelerator. The chip carries eight of them, one beside each pair of HBM3
channels. Each one reads source tensors from the HBM fabric over a 512-bit
AXI4 read master, rewrites them between batch, sequence and head orders, and
writes them to the scratchpad fabric over a 512-bit AXI4 write master.
Software queues 256-bit descriptors through a 32-bit request and acknowledge
register port on its own clock.

A descriptor asks for one of three jobs on BF16 or FP32 elements:

- ``CONVERT`` permutes B, S and H, with D innermost in both layouts.
- ``DEINTERLEAVE`` is a ``CONVERT`` whose source has B and S exchanged. It
  turns token-interleaved sequences into sequence order.
- ``UNPACK`` copies one packed variable-length sequence into a padded
  tensor and writes the padding rows as zeros.

The descriptor format, the registers and everything else seen at the ports
are specified in the interface specification. This plan describes how the
block does the work, and derives its sizes and budgets.

The block is built flat in ASAP7 at 1.4 GHz, with 23 single-port SRAM
macros. It moves one 64-byte line a cycle on R and on W with two or more
stream contexts active, wherever every fetched byte is written.

Units and pipeline
------------------

Data flows from west to east. The descriptor engine sets up a walk and
splits it into pieces for the stream contexts. Each context's source walker
offers AR bursts to read issue, and its allocation walker opens ROB lines
ahead of them. R beats come back in any order, the crossbar puts each
beat's halfwords into destination order, and the ROB merges them into their
lines. The completion tracker retires each context's lines in order to the
write side.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
     - Planned cells
     - Flops (estimate)
   * - register port and crossings
     - ``reg_port``, ``cdc_*``
     - register map, descriptor staging, register requests, interrupt
     - 3,000
     - 700
   * - descriptor engine
     - ``desc_engine``
     - descriptor queue, sequence numbers, completion records, field
       checks, walk setup, dimension merge and split, fences
     - 6,000
     - 2,000
   * - stream contexts
     - ``stream_ctx`` x ``NUM_STREAMS``
     - source, allocation and retire walkers with 48-bit addresses
     - 4,000 each
     - 550 each
   * - read issue
     - ``rd_issue``
     - AR arbitration, AXI IDs and tags, 4 KB split
     - 5,000
     - 1,000
   * - read port, return path and crossbar
     - ``axi_rd_port``, ``rd_return``, ``xbar``
     - R capture and drain, tag lookup, selects, 32 x 32 halfword crossbar,
       R credits
     - 18,000
     - 4,500
   * - reorder buffer
     - ``rob``, ``rob_bank`` x 4, ``line_alloc``
     - free list and group links, allocation of two lines a cycle, line
       state, merge pipelines, bank scheduling
     - 36,000
     - 20,400
   * - completion tracker and write side
     - ``retire``, ``wr_master``, ``axi_wr_port``
     - in-order retirement, burst buffer, AW and W, B accounting, drain
     - 10,000
     - 6,300

Two rows are larger than in the reviewed plan:

- The ROB keeps 7 bits of state per line in flops (the 6-bit count with
  ``started`` and ``failed``, a closed line being one code of these) and a
  ready bit, which is 8,192 flops for 1,024 lines. With per-line clock gates and the query logic this adds
  about 15,000 cells to the 18,000 reviewed for the merge pipelines, and
  line allocation with its group links adds about 3,000.
- The write side holds three lines a bank with their strobes at the built
  size (12 lines, 6,912 flops), so that the next burst is read while the
  current one is sent, and the completion tracker's group rings hold 2,048
  flops there (two rings of 128 groups). That row is therefore about 9,000
  flops rather than 6,300. From NS = 3 on each bank holds five lines
  (Retirement and the write side).

``NUM_STREAMS`` sets the size most. It is accepted from 2 to 12, and the
first synthesis sets it to the value that brings the block nearest to
80,000 cells. The table adds up to about 110,000 at 8 and falls by about
4,000 a context, so it points to 2 (about 86,000 cells and 36,000 flops).
The RTL default is 2, the built size. Hold buffers on the SRAM inputs (up to
about five on each of some 2,800 pins) come later in the flow and are
counted apart.

Each stream context has three walkers. Each walker has four counters and
a 48-bit address to which it adds a stride per step.

- The source walker produces the context's AR bursts.
- The allocation walker produces destination lines with their
  halfword-valid mask and contribution count. It steps one line a cycle
  on rows of a line or more, and one row a cycle on shorter rows.
- The retire walker produces AW addresses as lines leave. It replays the
  allocation order, so no destination address is stored per line.

Each walker keeps pace with one line (or one burst) a cycle, so one context
alone can run at full rate. A burst may leave in the cycle in which the
context's window of groups pops: while the burst's line lies past the first
group, it takes its line from the window's second group and its spill group
from the third.

The line allocator opens the lines that the allocation walkers offer. It
grants up to two contexts a cycle, the second one next after the first in
round-robin order. Only one of the two may open a group, since the free
list offers one group a cycle. Granted lines wait in a queue of four in
grant order, which has two ports into the ROB, port 0 for banks 0 and 2 and
port 1 for banks 1 and 3. The head of the queue goes out on its bank's port,
and the line behind it goes out on the other port when it belongs to another
context and its bank is on that port. The ROB takes each port on its own, so
the second line may be accepted before the head. A context's own lines are
still accepted in order, and at most one of them a cycle, which its count of
accepted lines relies on. Each bank takes at most one allocation a cycle.

Read issue picks a context round-robin among those with a burst ready and
its lines allocated, holds up to two picked bursts until each has an AXI
ID, and issues at most one AR a cycle. While at most three contexts have
bursts waiting, a context whose allocation walk is through goes first (the
lowest-numbered one where several are), so that two contexts with equal
pieces do not run dry together. With more contexts at work the order stays
round-robin, because reading the finishing contexts one after another
leaves retire polling contexts with no ready line later on. Bursts are ``INCR`` of 64-byte
beats, 1 to 4 beats within one row, and never cross a 4 KB boundary. Every
outstanding burst has its own ID, so the fabric may return bursts in any
order. A per-ID beat counter sits in flops.

The two tag RAMs hold the even and the odd IDs, 128 each, and each RAM
hands out its IDs in rotation from a pointer. Read issue takes the ID at
the pointer of a RAM that is not read in the next cycle, and alternates
between the RAMs when both can be used. A pointer on a busy ID moves to the
ID that its RAM releases in that cycle, and steps one ID a cycle while none
is released, so a RAM whose IDs are all busy offers the first ID that it
gets back in the next cycle. Read issue takes 2,307 cells (329.2 um2) at
NS = 2 (``make synth`` on ``b04acfd``).

The return path captures each R beat at the west edge, reads its tag and
drives the crossbar. The crossbar has a 5-bit select for each of its 32
output halfwords, so a beat whose halfwords go to two lines at two shifts
is placed in one pass. A beat gives at most two contributions, each a ROB
line, 32 halfwords in destination order and a 32-bit mask. Its two lines
are consecutive lines of one context, so they always lie in different
banks.

The walk
--------

The descriptor engine turns a descriptor into a walk of rows. A row is a
run of bytes that is contiguous in both the source and the destination.
Because D is innermost in both layouts and the walk follows the
destination, the destination of the whole descriptor is one contiguous range
of ``N * R`` bytes from ``dst_base``, where R is the row length in bytes and
N the number of rows.

- ``CONVERT`` and ``DEINTERLEAVE``: the three outer dimensions are taken in
  destination order (d0 outermost, d2 innermost) with sizes n0, n1, n2 and
  source byte strides t0, t1, t2. The row is ``D * E`` bytes. While the
  innermost remaining dimension has a source stride equal to the row
  length, it is merged into the row (``R = R * n2``) and removed.
- ``UNPACK``: one row of ``seq_len * H * D * E`` bytes from
  ``src_base + seq_offset * H * D * E`` to ``dst_base``, followed by
  ``(pad_len - seq_len) * H * D * E`` bytes of zero padding.

The walk is split into contiguous pieces of whole rows (or, for a single
row, into pieces that end on 4 KB destination boundaries). The split count
is the number of contexts that are free when the setup reaches the split,
or every context when none is free, so the setup never waits for a context.
Each piece is worked out in full and then goes to the lowest-numbered free
context. A context therefore owns one contiguous destination range for each
of its pieces, and visits it in increasing address order.

Because the innermost loop follows the destination, reads go out in
destination-line order and each destination line fills soon after its first
read. The descriptor engine starts a fenced descriptor only when every
earlier descriptor has all its write responses, and it rejects a descriptor
whose walk runs past 2^48 (the interface specification lists every check).

Contexts and trackers
---------------------

A context is busy from its piece's ``piece_valid`` until both its walkers
are through the piece: the source walker has no row left, no burst in
progress and an empty burst queue, and the ROB has accepted every line that
the allocation walker produced. The context then raises ``walk_done`` for
one cycle. The engine counts it as free in that cycle, so the next piece
can go out in the cycle after. A piece without data lines (``UNPACK``
padding alone) is through in the cycle after it arrives.

The retire walker is still at work on the old piece at that point. A piece
that arrives before the retire walker has finished the one before waits in
the context's pending register (first destination line, lines and data
lines), while its other fields already sit in the piece registers that the
source and allocation walkers use. The retire walker takes the pending
piece in every cycle in which the pending register is valid and the retire
walker has no line left to release. That is the cycle after the last
release of the piece before, or the cycle after the piece arrives when the
retire walker is idle already, and a piece that arrives later than the last
release is taken in the same way. The retire walker copies the slot, the
AXI attributes and the halfword ends of the first and last lines then. Until that cycle it works from its own copies, so no field of the new
piece reaches a burst of the old one.

A context therefore owes the last AW of at most two pieces. The engine
keeps three flags per context:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
     - Cleared when
   * - busy
     - a piece goes to the context
     - ``walk_done``
   * - owed
     - a piece goes to the context
     - the last AW of the only piece owed
   * - full
     - a piece goes to the context while one is owed
     - the last AW of the older piece

A piece can go to a context in the same cycle as the last AW of the only
piece that the context owes. Owed then stays set, full stays clear, and
the new piece's tracker goes into the first place, so the new descriptor
stays held until its own last AW.

A context is free when it is not full and either not busy or raising
``walk_done``. A full context takes no piece even when its walkers are
through, so a piece never meets a pending register that is in use.

A started descriptor holds one of four trackers until it completes. The
engine records the tracker of each piece that a context owes, oldest first,
and the last AW of a piece (``ctx_done_valid`` from the write master) moves
the second into the first place. A tracker is done, and its completion
record is written, once its setup has ended, no context owes an AW for it,
and every AW that it sent has its B response. Records still leave in push
order.

These cases follow from the rules above:

- A fenced descriptor is read from the queue only once the engine has sent
  out every piece of the descriptor before, and it waits before its setup
  until no tracker is held. A context whose walkers are through keeps its
  tracker while it owes an AW, and the tracker then waits for every B
  response, so the fenced descriptor issues no AR before every earlier
  descriptor has all its B responses. A context freed early stays idle
  meanwhile, since no later piece exists yet.
- A core reset in the middle of a hand-over reaches the engine, the
  contexts with their pending registers, retire and the write master from
  the same stage of the reset tree. Every piece, owed or pending, is
  dropped, every context comes out free and owing nothing, and every
  tracker is free. The AXI port layers drain as described under A core
  reset alone, and nothing of the hand-over reaches them.
- An invalid descriptor is found before the split, so it sends out no
  piece and changes no context flag. A tracker that it took at the start
  of its setup is given back when its record (status 2) is written.
- With the ID pool empty, read issue holds a context's bursts, and the
  context's walk is not through until read issue has taken its last burst.
  The context keeps its piece, the other contexts go on, and the engine's
  next piece waits for a free context. IDs come back with the last beats of
  their bursts, which depends on no context, so the wait ends.

Destination lines and contributions
-----------------------------------

A context numbers the 64-byte destination lines of its range from 0 in
address order (its line sequence). Every line with at least one data byte
gets one ROB line. Lines that hold only ``UNPACK`` padding get none and are
sent by the write side as zero beats.

A read beat is one 64-byte source line fetched for one row. Its useful
halfwords (those inside the row) land in one or two destination lines.
Each such (beat, destination line) pair is a contribution. The number of
contributions of a line depends only on the rows and their source
addresses, not on how rows are cut into bursts. It ranges from 1 to 32, and
is held in 6 bits.

The count needs all 6 bits. A ``CONVERT`` from B S H D to B H S D with
D = 4 BF16, H = 64 and S = 64 has rows of 8 bytes that lie 512 bytes apart
in the source, so each destination line takes 8 contributions from 8 beats.
A 3-bit count would load 8 as zero, and the line would look ready before
any data had arrived. D = 1 BF16 gives 32 contributions a line, as does
D = 2 BF16 when every row straddles two source lines.

Rates
-----

Reads run at one beat a cycle as long as the read latency is covered (see
Covered read latency below). Writes then run at the rate at which the
fetched bytes fill destination lines. A row of R bytes whose first byte lies
``o`` bytes into its source line takes ``b = ceil((o + R) / 64)`` beats and
fills ``R / 64`` destination lines. Over a descriptor the write rate is

    sum(R / 64) / sum(b) lines a cycle.

Full rate on both sides therefore needs every fetched byte to be written.
The rates below assume a line-aligned source base.

.. list-table::
   :header-rows: 1

   * - Rows
     - Beats
     - W (lines a cycle)
   * - aligned rows of whole lines (``o`` = 0, R = 64n)
     - n a row
     - 1
   * - a contiguous shifted copy of n lines, in p pieces
     - n + p in all
     - n / (n + p) over the copy, 1 between piece starts
   * - shifted rows of n whole lines whose neighbours are visited elsewhere
     - n + 1 a row
     - n / (n + 1)
   * - D = 72 BF16 (R = 144, ``o`` in 0, 16, 32, 48)
     - 3 a row
     - 0.75
   * - D = 80 BF16 (R = 160, ``o`` in 0, 32)
     - 3 a row
     - 0.83
   * - rows shorter than a line that do not straddle a source line
     - 1 a row
     - R / 64
   * - rows shorter than a line that straddle a source line
     - 2 a row
     - R / 128
   * - D = 4 BF16 (R = 8)
     - 1 a row
     - 0.125

A contiguous shifted copy is an ``UNPACK`` whose sequence starts mid-line,
or rows that merge into one long run. Each piece of the split starts with a
source line that the neighbouring piece also reads, which is where the
``p`` extra beats come from. Between piece starts both reads and writes
run at one line a cycle. The workload run therefore takes its W figure over
steady-state windows that lie inside aligned rows or inside long shifted
copies, since a window that spans piece starts reads ``n / (n + p)`` on W.

The rate bench (``tests/streams``) takes R and W over the span from 15% to
85% of the W beats. On aligned rows of whole lines (``rows``,
``line_rows``, ``every_context`` and ``small``, L = 200) it reads R
1.000000 at every size, and W 1.000000 at NS = 2, 4 to 8, 11 and 12
(``make test-streams`` with ``STREAMS_SEED`` 1 to 3 on ``83e597e``,
sizes 2 to 6, 8 to 10 and 12, and at seed 1 at sizes 7 and 11).
These cases miss W by one or two cycles:

.. list-table::
   :header-rows: 1

   * - Case
     - NS
     - W
   * - ``latency`` with ``STREAMS_LATENCY=200``
     - 2
     - 0.999768 (2 idle)
   * - ``line_rows``
     - 3
     - 0.999768 (1 idle)
   * - ``small``
     - 3
     - 0.999535 (1 idle)
   * - ``small``
     - 9
     - 0.999535 (1 idle)
   * - ``small``
     - 10
     - 0.999071 (2 idle)

In each, the write master's beat queue runs empty while the next burst's AW
waits for its last line, whose bank refused the retire read for one or two
cycles. An R beat that arrives wins its bank, since it has nowhere to wait,
and a line allocation can take the bank's mask RAM. Each new worst delay
from a line's last R beat to its W beat inside the span (17, 18, then 20
cycles) then costs one W cycle, since W cannot catch up while R runs at one
beat a cycle. At NS = 10 retire's poll, which visits one context a cycle,
also meets several contexts in a row with no ready line.

At a change of descriptor the engine hands out the two pieces about nine
cycles apart, and a context needs about 15 cycles from its last queued
burst to its next AR (its queue drains through read issue, the walkers
start a cycle after the piece, and a one-line burst waits for two accepted
lines). With round-robin reads both contexts at NS = 2 ran dry together
and AR stopped for about seven cycles at each change (``line_rows`` R and
W 0.997449). The first-finishing order of read issue lets one context end
its piece first while the other still reads, and ``line_rows`` reads 1.000000
at every size.

A context takes its next piece as soon as its walkers are through (see
Contexts and trackers), so the next piece reads while the old one retires,
and the reads of consecutive pieces follow each other with no wait for
retirement as long as a piece lasts longer than the retirement of the one
before it. A context owes at most two pieces, so its third piece waits for
the first piece's last AW, about L + 20 cycles after that piece's walkers
finish. With two contexts and L = 200, reads keep one beat a cycle for
descriptors of about 16 KB (256 lines) and more, and fall to about 0.74 at
8 KB and 0.45 at 4 KB.

When the reads move from two-beat bursts (aligned rows of two lines) to
four-beat bursts (a shifted copy), each burst waits for more accepted lines
before it goes out (five for the first one of a piece). The line allocator
grants up to two lines a cycle, so with two or more contexts at work each
allocation walker runs up to its window of 16 lines ahead of its own reads,
and the accepted lines are there when the longer bursts need them. A context
alone still gets one line a cycle, the pace of its walker, so its reads can
stop once at such a move. That case is not a goal of the workload and was
not measured.

Retire reads are served per RAM (see Bank scheduling), so a bank that is
busy with arrivals and allocations in most cycles still serves a retire
read in the cycles that each RAM has free, and the line buffer's credits
come back in time. In the trial of the allocator's two lines a cycle with
retire reads served per RAM (Changes for full rate), the workload's
steady-state windows lost no W cycle but one that a piece start owed.

A copy shifted by four halfwords splits quarter 0 of every line. Returned
with four IDs interleaved beat by beat, the two halves of a line reach the
bank four cycles apart and drain apart, one of them with a
read-modify-write, so data RAM 0 of each bank has four accesses in every
four cycles and its retire parts wait for the age limit (Bank scheduling).
The ROB unit case of this order (``shift4_four_ids``) reads 0.889 beats a
cycle with or without the limit, and the limit holds the longest wait of a
retire part to four cycles, against ten without it.

The workload run takes its R figure over the span between the points at
which 15% and 85% of its W beats have gone out. That span holds the move
from two-beat to four-beat bursts and the starts of shifted-copy pieces,
and the reads must keep one beat a cycle through both. Its W figure comes
from the steady-state windows, which the testbench finds from the ports and
its reference model:

- A start line is a destination line whose data comes in part from a
  source line that its descriptor fetched more than once, or that holds
  bytes outside the descriptor's source. In a shifted copy these are its
  first and last lines and the two lines on either side of each piece
  boundary.
- A merged line takes its data from two or more source lines.
- A piece is seen as a chain of W lines: a W beat whose line follows the
  last line of a chain continues that chain, and any other W beat starts a
  new one. A context writes its range in rising address order, so two
  chains that both have W beats at or before a window's first cycle and at
  or after its last show two contexts, each owing a piece throughout.
- A piece start is a merged start line that heads its chain. It needs one
  read beyond its own lines.

The extra read of a piece start does not cost W at its start line. It
delays by a cycle every line that completes after it, and W goes on with
the lines that completed before it as long as the write side holds any, so
the lost cycle shows where the first delayed lines reach W. The lines
around a piece start reach W with delays that differ by what they wait for
in the write side:

- A ready line waits up to two cycles for its context's next retire poll,
  which comes every third cycle with two contexts.
- A released line waits behind the lines held ahead of it. At the built
  size the write master holds at most eight released bursts of up to four
  lines and two queued beats, so at most 33 lines lie ahead of a line, and
  W sends them in 33 cycles.
- The start line completes up to three beats after the extra read, in the
  first read burst of its piece.

The lines that completed before the extra read have therefore all reached
W by 34 cycles after the start line's W beat, and lines behind the read can
reach W from 38 cycles (2 + 33 + 3) before it. The windows keep this
settling time of 38 cycles on both sides of every W beat of a start line.
The end needs it as much as the start, because lines behind the next
piece's extra read can reach W ahead of that piece's start line, and a
context begins its next piece as soon as its last one is read.

A window is a run of core cycles that lies more than 38 cycles from every W
beat of a start line and between the first and last W beats of each of two
chains, each of which writes a merged line inside it. Windows of different
pairs of chains that overlap or touch are joined. W is taken over all
windows together, which must add up to at least 3,000 cycles, and the run
fails when they do not or when no window exists. Aligned rows may share a
window, since they have no start lines. The shifted copy and the
``UNPACK`` of the workload give one window each.

After the settling time W sends only lines behind the extra read, and the
lost cycle shows at the first of them that takes the write side's longest
way. Where the write side delays every line alike in steady flow, that is
the first one. Where its delay varies from line to line, the lost cycle can
show later, inside a window (the run record "Workload windows" has a case),
so the testbench also counts the cycles that piece starts owe. From
38 cycles before the W beat of a piece start's first line, that piece start
owes W one cycle, and every idle W cycle pays the oldest piece start still
owed. An idle cycle that pays is the data's and not the block's, and it
leaves the windows: W is the number of W lines in the windows divided by
their cycles less the owed idle cycles in them. The run fails when a piece
start is still owed at the last W beat. An R stop is not counted in this
way, since it is the block's own loss.

Over the 15% to 85% span, p piece starts among its N W lines make those
lines need N + p R beats. R runs at one beat a cycle at most, and the
latency from R to W is no shorter at the span's end than at its start, so
the span lasts at least N + p cycles and W reads at most ``N / (N + p)``
there. The workload's span holds four piece starts (two for each shifted
descriptor) among 5,376 lines, which bounds W at 0.999 (0.999257). The goal
of 1.0 on W cannot be met over that span, which is why W is judged over
the steady-state windows.

Rows shorter than a quarter line put several consecutive contributions
into one quarter of one line. Reads stay at one beat a cycle there only
because a merge takes the newest copy of its quarter from the pipeline or
the write buffer instead of reading the RAM (see Merging in the ROB).

ROB lines and groups
--------------------

The ROB holds 1,024 lines. Line index ``L`` selects bank ``L[1:0]`` and row
``L[9:2]``. A group is one row across the four banks (256 groups). The
allocator hands a context whole groups from a free list, with a cap per
context. Context ``c`` takes line sequence ``k`` in group ``k / 4`` of its
group list, in bank ``(c + k) mod 4``. A group returns to the free list
when every line of it that the context used has been read for retirement.
The last group of a context may be partly used.

Quarter ``q`` (halfwords ``8q`` to ``8q + 7``) of a line in row ``r`` is
stored in data RAM ``q`` of the line's bank, at address ``r``. The reviewed
plan rotated the quarters by row and context so that split quarters spread
over the RAMs. The shared write buffer (below) merges a partial quarter at
arrival whatever RAM it belongs to, so the bound no longer depends on that
spread, and the rotation was dropped to save about 4,500 cells.

The free list holds all 256 groups after reset. The allocator hands a free
group to the contexts below their cap in round-robin order. The cap is
derived from ``NUM_STREAMS`` (NS):

    cap = max(ceil(256 / NS), 64) groups

The first term lets the contexts together hold every group, so that no ROB
row is left unused at a small NS. The floor of 64 groups (256 lines) keeps
one context alone at full rate up to the latency that the design covers
(see Covered read latency).

.. list-table::
   :header-rows: 1

   * - NS
     - Cap (groups)
     - All contexts at their cap
     - Left by one context at its cap
   * - 2
     - 128
     - 256
     - 128
   * - 8
     - 64
     - 512
     - 192
   * - 12
     - 64
     - 768
     - 192

The cap also keeps a reserve for the other contexts. A context whose head
line waits for a late beat stops retiring, but it goes on allocating until
it reaches its cap. The others must then run at full rate in what is left.
At one line a cycle and a read latency of L cycles they hold
``(L + 25) / 4`` groups, rounded up, which is 57 at the claimed 200 cycles.
One stalled context leaves at least 128 groups at every size. From NS = 4
on, three stalled contexts still leave 64, and at NS = 3 two of them leave
84. A larger cap at NS = 2 would let a context alone cover a longer latency
than the one claimed, but it would shrink this reserve and lengthen the
group rings below.

The completion tracker keeps each context's groups in a ring whose depth is
the cap rounded up to a power of two: 128 entries at NS = 2 and 3, and 64
from NS = 4 on.

Two placement rules keep merges apart. Context ``c`` starts its lines in
bank ``c mod 4``, so contexts that run in lockstep start in different banks.
Consecutive lines of a context sit in different banks, so the two
contributions of a beat never meet in one bank.

Read tag
--------

Each AR burst covers 1 to 4 source lines of one row and has its own ID. Its
64-bit tag entry is written at issue into tag RAM ``arid[0]`` at address
``arid[7:1]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``ctx``
     - stream context
   * - 13:4
     - ``line0``
     - ROB line of the destination line that receives the burst's first
       useful halfword
   * - 21:14
     - ``next_group``
     - ROB row of the context's group after the group of ``line0``; used
       when the burst runs past it
   * - 23:22
     - ``beats_m1``
     - beats in the burst, less one
   * - 28:24
     - ``shift``
     - destination halfword position of the first useful halfword, less
       ``first``, modulo 32
   * - 33:29
     - ``first``
     - first useful halfword of the first beat
   * - 38:34
     - ``last``
     - last useful halfword of the last beat
   * - 63:39
     - reserved
     - zero

Halfword ``h`` of beat ``i`` is useful when it lies between ``first`` (beat
0 only) and ``last`` (last beat only). It goes to destination position
``(h + shift) mod 32`` of the line ``j`` places after ``line0`` in the
context's line sequence, with
``j = i + (h + shift >= 32) - (first + shift >= 32)``, so ``j`` is 0 to 4.
With ``p = ((line0[1:0] - ctx) mod 4) + j``, that line is
``{line0[9:2], (line0[1:0] + j) mod 4}`` when ``p < 4`` and
``{next_group, (line0[1:0] + j) mod 4}`` otherwise.

Return pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage of a returned beat
   * - 0
     - R beat in the port flops
   * - 1
     - tag RAM read by ``rid``
   * - 2
     - tag registered, per-output selects and masks formed
   * - 3
     - crossbar, result registered (one register shared by the banks)
   * - 4
     - arrival at the bank: full quarters written to their RAM, partial
       quarters merged into the write buffer (the count is lowered in
       cycle 5)
   * - 5 to 8
     - not needed by the merge; the write buffer drains into the RAMs in
       free slots, with a read-modify-write where the RAM already holds
       part of the line

A beat must be merged (its write done) within 8 cycles of capture.

Cycle 0 is the cycle in which the beat is in the port flops. A beat is
merged when each of its contributions has its merged quarters in the data
RAM, or in that RAM's write buffer, and has lowered its line's count. The
bound is asserted in the RTL for every accepted beat, so every bench run
checks it.

Merging in the ROB
------------------

Each bank has four data RAMs of 256 x 128 (one quarter line each) and one
mask RAM of 256 x 32 (one valid bit per halfword). The data RAMs have no
write mask, so a partial write is a read-modify-write. We keep those reads
rare and keep the mask RAM off the merge path.

Line state
~~~~~~~~~~

The allocation walker computes, once for each line, the halfword-valid
mask (the halfwords that the write side will store, so row edges are
partial) and the number of contributions that the line will receive. The
mask is written into the bank's mask RAM at allocation and read back at
the retire read for the write strobes. The rest of the line's state sits in
flops.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``count``
     - 6
     - before the first contribution, the allocated count less one; after
       it, the contributions still to come
   * - ``started``
     - 1
     - set by the line's first contribution
   * - ``failed``
     - 1
     - set by a contribution of a beat with an error response
   * - ``ready``
     - 1
     - written with the word, so that a query reads one bit a row

``started`` clear with ``failed`` set marks a closed line. Reset closes
every row, an allocation opens one, and the retire grant closes it again.

Merge rules
~~~~~~~~~~~

- A quarter that a contribution covers fully is written to its RAM at
  arrival, without a read.
- A quarter that it covers partly is merged into the shared write buffer
  at arrival. An address has at most one entry, and later partial
  contributions to it merge into that entry.
- The buffer drains an entry with a plain write when the quarter is
  complete or the RAM word holds nothing of the line yet (``started`` was
  clear when the entry was made), and with a read-modify-write otherwise.
- A line is ready only when its count is zero and the buffer holds none of
  its quarters, so the retire read finds the whole line in the RAMs.
- An RRESP error still counts as a contribution, so retirement goes on.
  The merge sets ``failed``, the line is written with all strobes low, and
  its descriptor completes with status 1.
- ``UNPACK`` padding takes no reads. A line that holds only padding gets
  no ROB line, and the write side sends it as zero beats. In a line that
  holds both, the write side forces the padding halfwords to zero,
  because their quarters may still hold the previous occupant's data.

Merge bound and full rate
~~~~~~~~~~~~~~~~~~~~~~~~~

Two requirements meet in the data RAMs:

- No accepted beat may miss the 8-cycle bound, whatever the return order,
  the mix of contexts and the rows that the lines were given.
- R must run at one beat a cycle on contiguous shifted copies in the steady
  state.

Credits alone cannot give both. Take a contiguous copy shifted by 4
halfwords. Each destination line gets 28 halfwords from one beat and 4 from
the next, so one quarter of every line is split. With interleaved IDs, the
beats captured in cycles 0 to 4 can each complete a different line of one
bank, and all five split quarters can sit in one data RAM. That is five
read-modify-writes, or 10 accesses, and they must fit into the 9 slots from
the first read in cycle 4 to the last deadline in cycle 12. Four credits are
the most that guarantee the bound, and they hold R to four beats in five
cycles (0.8).

A merge therefore never waits for a RAM. Each contribution reaches its bank
in cycle 4 and writes the quarters that it covers fully into their data
RAMs in that cycle, which nothing else may claim. Its partial quarters go
into a write buffer that the four banks share, and the line's count is
lowered in cycle 5. Every beat is merged by cycle 5, and the RTL asserts
the bound for every contribution and every partial quarter. The buffer
drains into the RAMs in the slots that arrivals leave free (see Bank
scheduling).

The buffer works as follows:

- An entry holds one quarter of one line: its bank, row and RAM, a mask of
  the halfwords that it holds, and eight halfwords (about 150 flops).
- A beat has at most two partial quarters, the start of its first line and
  the end of its last. The two never share an address.
- A partial quarter merges into the entry of its address, and takes a free
  entry when there is none. Each halfword of a line comes from exactly one
  contribution, so an entry never overlaps the RAM word or another
  contribution, and the order of merges does not matter.
- An entry drains with a plain write when its mask is full, or when it was
  opened by the first contribution of its line, since the RAM word then
  holds nothing of the line. Any other entry drains with a read-modify-write.
- A line counts as ready only when its count is zero and the buffer holds
  none of its quarters, so a retire read never meets buffered data.

``r_credit_ok`` is a register, and a beat that it admits reaches the
buffer six cycles later. When the credit is decided, six beats can still
claim entries whose parts are not yet known: the three that RREADY may
admit in this cycle and the next two, and those in the port flops and in
stages 1 and 2. Each can take two entries. The parts of stage 3 and at the
buffer are known, and count only where they do not meet a part of the cycle
before (the second half of a split quarter meets its first half there).
Entries that leave in this cycle count as free, and later drains do not
count. The credit stays high while

  free + leaving >= 2 x (unknown beats) + new parts in stages 3 and 4

which reserves 12 entries at one beat a cycle. The buffer has 20 entries
and two drain ports, so about eight entries are left for the parts in
flight and for split quarters that wait for their second half.

The unit bench gives these rates at a latency of 200 cycles unless noted
(beats a cycle over the middle half of a run):

.. list-table::
   :header-rows: 1

   * - Traffic
     - Contexts
     - Return order
     - Rate
   * - aligned rows
     - 2 and 8
     - in order
     - 1.000
   * - contiguous copy shifted by 4
     - 2 and 8
     - in order
     - 1.000
   * - contiguous copy shifted by 4
     - 2
     - random
     - 0.88
   * - rows of 1 to 150 halfwords
     - 3 to 8
     - random or interleaved
     - 0.88 to 0.91
   * - rows of 1 to 8 halfwords
     - 8
     - random
     - 0.98
   * - split quarters held in one RAM, latency 10 cycles
     - 8
     - interleaved by bank
     - 0.73

Traffic that keeps split quarters apart, or that opens many partial
quarters at once, fills the buffer and lowers the credits, but the bound
holds. With 24 entries (about 2,400 cells more) the random shifted copy
reaches 0.98 and the rows of 1 to 150 halfwords reach 0.95 to 0.97.

Bank scheduling
~~~~~~~~~~~~~~~

Every RAM is single-port, and no RAM is given two accesses in a cycle. Each
data RAM serves, in this order:

1. full-quarter writes of the contribution that arrives (cycle 4)
2. write-buffer drain writes
3. write-buffer drain reads, for read-modify-writes
4. the retire read's quarter (its retire part)

A port of the write buffer chooses an entry in one cycle and takes it into
the write register of the entry's bank in the next, provided the arrival
of the cycle after does not claim that RAM, and the write follows. Each
bank has a write register of its own, which is placed near the bank's
RAMs. A read-modify-write also reads its RAM in the cycle of the take, so
it is chosen only if neither that cycle's arrival nor the drain before it
holds the RAM, and it merges the read data with the entry's halfwords as
it writes. Port 0 serves banks 0 and 2 and port 1 banks 1 and 3, so the
two lines of a beat drain through different ports. Each port takes at most
one entry a cycle.

A retire read is served part by part. Each data RAM reads its quarter of
the line, and the mask RAM the line's mask, in any cycle that leaves that
RAM free, so the retire part comes last in each RAM's order. Parts read in
earlier cycles are marked done, and the request keeps its row and its line
buffer credit until the grant, which comes in the cycle of the last part.
The row therefore cannot be allocated again before every part has been
read. A quarter's output register loads in the cycle after its own read,
on a clock gate of its own enabled by that part, and so does the mask's.
``ret_data_valid`` follows the grant by two cycles, and a part of the next
read lands in its register no earlier than the edge that takes the current
line into the return stage. The ``failed`` bit is read from the line state
in the cycle after the grant, on a clock gate of its own.

The mask RAM serves allocation writes before mask parts. A mask part that
lost the mask RAM to an allocation holds the bank's allocation ready low
for the next cycle, so it waits one cycle at most. Allocations run ahead
of the reads, so that cycle costs them nothing. Arrivals and drains never
wait for a retire part, so the 8-cycle merge bound is untouched, and the
buffer empties whenever arrivals stop, so the order cannot deadlock.

The line state of each bank has two write buses, one for the even rows and
one for the odd rows. On each bus the write-back of an arrival comes first,
then the close of a line that was read for retirement, then an allocation
that waits in one of two slots. While a close is held off, its row may
already be allocated again. The allocation then waits behind the close, and
a query of the row is answered from the waiting allocation.

A bank holds one close at a time, whichever bus its row is on. A retire
grant waits while that close cannot be written because an arrival's
write-back holds its bus, and comes in the first cycle in which the close is
written or after it, whichever bus the new line's row is on. The parts of
the new read are served earlier, as their RAMs allow, and held until the
grant. The bank asserts that a grant never meets a close that it cannot
write, and the ROB unit cases ``close_behind_even`` and ``close_behind_odd``
hold a close for two cycles of write-backs on the even-row bus and check the
next grant (row 20 or row 21) in the third cycle, with both rows closed
afterwards.

At one line a cycle, spread over four banks, each bank takes one line every
four cycles:

.. list-table::
   :header-rows: 1

   * - Case
     - Data RAM accesses a line
     - Per data RAM per 4 cycles
     - Mask RAM per 4 cycles
   * - aligned whole lines
     - 4 writes, 4 retire parts
     - 2
     - 2 (allocation write, mask part)
   * - contiguous shifted copy, halves of the split quarter met in the
       buffer
     - 4 writes, 4 retire parts
     - 2
     - 2
   * - contiguous shifted copy, halves drained apart
     - 5 writes, 1 read, 4 retire parts
     - 2.5 on average, 4 in the RAM of the split quarter
     - 2

Where the halves of a split quarter drain apart, the RAM of that quarter is
busy in every cycle, and its retire part comes last.

A data part that has waited four cycles of its request claims its RAM for
the next cycle, as an arrival does, so no drain is taken into that RAM's
write register and no read-modify-write is chosen for it. Arrivals keep
first place, so from the fifth cycle of a request a data part loses its RAM
only to a full-quarter arrival, and a mask part never waits two cycles in a
row. The bank asserts both in every run. The limit holds drains back, so it
costs rate where one RAM is busy in every cycle: in the ROB unit cases
``one_ram_lockstep`` falls from 0.999 to 0.987 beats a cycle and
``one_ram_shift4`` from 0.733 to 0.701.

Covered read latency
--------------------

An AXI ID is held from its AR issue to the tag read of its burst's last
beat. A ROB line is held from its allocation to its retire read, and its
group a few cycles longer. With ``L`` the fabric's read latency in core
cycles (from the AR handshake to the R beat at the pins), the loops are:

.. list-table::
   :header-rows: 1

   * - Step
     - ID (cycles)
     - Line (cycles)
   * - allocation ahead of the AR
     -
     - 2
   * - AR issue register and port flop
     - 2
     - 2
   * - fabric
     - L
     - L
   * - capture (cycle 0) and tag read (cycle 1)
     - 2
     -
   * - capture to merge, at the bound
     -
     - 9
   * - ID release and reissue
     - 2
     -
   * - count at zero to ``rdy_query_hit``
     -
     - 2
   * - the other lines of the write burst
     -
     - 3
   * - retire grant
     -
     - 2
   * - group back through the free list to the allocator
     -
     - 5
   * - total
     - L + 6
     - L + 25

At one beat a cycle the IDs in use are ``(L + 6)`` divided by the beats
per burst, and the lines in use are ``L + 25`` times the lines written per
cycle.

The allocator grants up to two lines a cycle, so each context's allocation
walker runs up to its window of 16 lines ahead of its own reads. By estimate
that adds at most 14 lines a context to the lines in use, and the cap still
holds them at every ``NS``. The reserve for the other contexts in ROB lines
and groups does not count this lead. With one other context at work it adds
about four groups, and no case with more contexts at work was measured. The
deep ROB part of the limits run (one context at 450 cycles) passes on the
changed RTL at seeds 1 to 10.

A context alone holds at most ``4 x cap`` lines, so it covers L up to
``4 x cap - 25``. The other contexts, while one context is stalled at its
cap, cover L up to ``4 x (256 - cap) - 25``.

.. list-table::
   :header-rows: 1

   * - NS
     - Lines at the cap
     - Context alone covers L up to
     - Others, one context stalled, cover L up to
   * - 2
     - 512
     - 487
     - 487
   * - 8
     - 256
     - 231
     - 743
   * - 12
     - 256
     - 231
     - 743

- One-beat bursts (rows of one line, and shorter rows): 256 IDs cover L up
  to 250, and the 1,024 lines cover L up to 999. The IDs bind, except for a
  context alone from NS = 4 on, which its cap holds to 231. We claim full
  rate up to 200 cycles and keep the other 50 IDs for the cycles in which
  the ID allocator waits for the tag RAM that is not being read, and for
  gaps in AR arbitration.
- Four-beat bursts: the IDs cover L up to 1,018 and the lines up to 999,
  less the lines that the allocation walkers hold ahead of their reads.
  Where only one or two contexts are at work their caps bind first, at
  ``4 x cap - 25`` for one context and ``8 x cap - 25`` for two (487 at a
  cap of 64 groups).

The rate bench's ``latency`` case measures what four-beat bursts cover.
It cuts three descriptors of 256-byte rows, 256 KB each, into two pieces
each, so at most six contexts are at work. We ran it at seed 1 at every L
from 200 in steps of 10 up to the first miss and beyond it to 940
(``STREAMS_LATENCY=L make test-streams STREAMS_SIZES=NS`` on ``b04acfd``):

.. list-table::
   :header-rows: 1

   * - NS
     - R 1.000000 at every L up to
     - Misses (R)
     - Binds
   * - 2
     - 980
     - 990 (0.994335)
     - the ROB lines, held by two contexts
   * - 3
     - 980
     - 990 (0.991013)
     - the ROB lines, held by three contexts
   * - 4
     - 470
     - 480 (0.998027)
     - two contexts that read alone at the end of the span, at their cap
       of 64 groups
   * - 5
     - 220
     - 230 (0.999187)
     - one context that reads alone at the end of the span, at its cap of
       64 groups
   * - 6 to 12
     - 900
     - 910 (0.996292) and 940 (0.994909), with 920 and 930 at 1.000000
     - the ROB lines and the IDs, both nearly all in use (not separated)

The runs at NS = 6 to 12 give the same cycles, since the case never has
more than six contexts at work. W follows R in every run with R at
1.000000, but for two idle W cycles at NS = 2 with L from 200 to 690
(0.999768) and one at NS = 3 at 15 of the L values from 350 to 970
(0.999884), where the case fails on W.

What binds comes from a copy of the bench that sampled free groups, free
IDs and contexts at their cap every 100 cycles:

- At NS = 2 and 3 and L = 990 the free list held at most one group
  through the span. Read issue waited for an ID in no cycle at NS = 3, and
  at NS = 2 only after cycle 10,800, while R idled from cycle 3,772.
- At NS = 4 and L = 700 only two contexts read from about cycle 9,600,
  both at their cap, with 128 groups free.
- At NS = 5 and L = 400 one context read alone from about cycle 10,600,
  at its cap.
- At NS = 12 and L = 910 and 940 the free list held at most two groups,
  7 to 31 IDs were free, and read issue waited for an ID in some cycles.
  Why 910 misses where 920 and 930 do not was not found.

The figures at NS = 4 and 5 come from how the case's six pieces fall on
the contexts. From NS = 4 on, a workload that leaves one or two contexts
reading alone is covered only up to their caps' figures, 231 and 487
cycles less the walkers' lead (220 and 470 in this case).

The cap counts groups, not AXI IDs, and read issue gives IDs to any
context with a burst ready. A context whose reads stall therefore keeps
taking IDs while it is below its cap. With one- and two-beat bursts its
cap holds more lines than there are IDs, so it can hold every ID (at
NS = 2 with two-beat bursts and L = 200, all 256 after about 2,500
cycles), and the other contexts then issue no AR until its reads return.
Nothing deadlocks, and the others go on as soon as the IDs come back. With
four-beat bursts at NS = 2 the cap holds 128 IDs, which leaves the other
context 128. The reserve and the table above hold for groups, and for IDs
only with four-beat bursts.

The workload run returns reads after a fixed 200 cycles, which is the
latency that the design covers with any burst length. At L = 200 the rate
bench reads R 1.000000 with two-beat and four-beat bursts at every size
(``rows``, and ``latency`` with ``STREAMS_LATENCY=200``). With one-beat
bursts ``line_rows`` reads R 1.000000 at every size (Rates).

Retirement and the write side
-----------------------------

The completion tracker keeps a head pointer per context and walks the
context's groups in order, asking each bank whether the next line is ready.
A write burst of up to four lines, which never crosses a 4 KB destination
boundary, is released when all its lines are ready. The write side reads
the burst's lines, masks and ``failed`` flags into its line buffer before
the AW goes out, so the W beats of a burst never wait. A retired line takes
one register stage on its way from the bank to the line buffer, because
the banks sit in the band in the middle of the die and the write port on
its east edge. Retire offers a retire read only while the bank has a free
line buffer entry, and counts the entry as taken from the read's grant on,
so a line in the stage already has its entry. The
write side's burst queue holds the released bursts, so later bursts are
read while the current one is sent, and retire's free queue holds the
passed groups until their retire reads are granted.

The sizes depend on ``NUM_STREAMS`` (NS):

.. list-table::
   :header-rows: 1

   * - Store
     - NS = 2
     - NS = 3 to 12
   * - line buffer, lines a bank
     - 3
     - 5
   * - burst queue, released bursts
     - 8
     - 16
   * - free queue, groups
     - 4
     - 8

A line buffer entry comes back six cycles after its W beat at the
earliest, and about nine with the ROB's retire parts. A context's lines go
round the four banks, so k contexts put at most ``(9 + 3k) / 4`` lines of
one bank into nine W beats, rounded down: 3 at two contexts, 4 at three and
5 at four. Above four contexts the bound grows further, and five lines a
bank rest on measurement. The burst and free queues hold the released
lines on their way to W, so they are doubled with the entries, and their
sizes also rest on measurement: the rate bench at NS = 12, which reads W
1.000000 on aligned rows at seeds 1 to 3 (Rates). Retire's credits and the
write master's counts of available lines are widened to match.

The AW of a burst follows its data closely. With the block otherwise idle
(``AWREADY`` high, no other burst waiting and no other R beat arriving), the
AW goes out at most 15 core cycles after the last R beat that the burst's
lines need, counted between the two handshakes at the pins, whichever bank
the line of that beat lies in. The present RTL takes 13 to 15 cycles, and
the spread comes from the ready poll, which visits a context every three
cycles. A change that shortens this path keeps the bound.

The write side arbitrates among contexts per burst. It sends AW from the
retire walker (``awid`` is the descriptor's queue slot) and W with the
stored strobes, and counts B responses per descriptor. A descriptor
completes when all its B responses are in. Lines that hold only padding
come from the retire walker as zero beats with their strobes and take no
ROB line.

The retire walker takes a context's next piece once no line of the piece
before is left to release (see Contexts and trackers). Each burst carries
the slot, the AXI attributes and the halfword ends from the retire walker's
copies, and the write master keeps the attributes in the burst's entry, so
an AW never takes the attributes of a later piece of the same context.

A context's groups form one list in allocation order, and the list runs on
from one piece to the next, because the next piece allocates while the old
one retires. The release that ends a piece's data moves the head past every
group that the piece used: the head group, and the next one too when that
release reaches into it. The second move follows in the next cycle, before
the retire walker's first poll of the next piece.

Unit interfaces
---------------

Every signal is on ``clk_core`` and is registered at its source unless
noted. A bus of one field per bank is flattened with bank 0 in the low
bits.

Read port to return path (``axi_rd_port`` to ``rd_return``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rbeat_valid``
     - 1
     - an R beat is in the port flops (cycle 0); low for beats dropped in a
       drain
   * - ``rbeat_data``, ``rbeat_id``, ``rbeat_resp``, ``rbeat_last``
     - 512, 8, 2, 1
     - the beat
   * - ``r_credit_ok``
     - 1
     - from ``rd_return``: a handshake at the pins in cycle t+1 is allowed
       only if this was high in cycle t. ``axr_rready`` is a flop loaded
       from it.

Read issue to return path (``rd_issue`` and ``rd_return``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tag_wr_valid``, ``tag_wr_id``, ``tag_wr_data``
     - 1, 8, 64
     - write a tag entry; from ``rd_issue``
   * - ``tag_rd_next``
     - 2
     - from ``rd_return``: bit j is high in cycle t when tag RAM j is read in
       cycle t+1; ``rd_issue`` must not write that RAM in cycle t+1
   * - ``id_release_valid``, ``id_release_id``
     - 1, 8
     - from ``rd_return``: the last beat of the burst has been read from the
       tag RAM, and the ID may be issued again

Lines and accept events (``stream_ctx`` and ``line_alloc``), with one
field per context where marked:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``line_valid``, ``line_more``
     - 1, 1 a context
     - from ``stream_ctx``: a line waits for the allocator, and a second
       one waits behind it
   * - ``line_mask``, ``line_count``, ``line_pos``, ``line_next_pos``
     - 32, 6, 2, 2 a context
     - from ``stream_ctx``: the first line's halfword-valid mask, number of
       contributions and place in its group, and the second line's place;
       a line at place 0 opens a group
   * - ``line_ready``
     - 1 a context
     - from ``line_alloc``: pops the first line, one cycle after its grant
   * - ``accept_valid``, ``accept_ctx``
     - 2, 2 x 4
     - from ``line_alloc``: up to two lines accepted by the ROB, event
       ``j`` for context ``accept_ctx[4j+3:4j]``; the two events of a cycle
       name different contexts
   * - ``group_valid``, ``group_ctx``, ``group_row``
     - 1, 4, 8
     - from ``line_alloc`` to the contexts and ``retire``: a group taken
       for the context

Allocation (``line_alloc`` to ``rob``), one set per port, port 0 for banks
0 and 2 and port 1 for banks 1 and 3:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``alloc_valid``, ``alloc_line``, ``alloc_mask``, ``alloc_count``
     - 2 x (1, 10, 32, 6)
     - open ROB line ``alloc_line`` of one of the port's banks with its
       halfword-valid mask and number of contributions; accepted when the
       port's ``alloc_ready`` is high
   * - ``alloc_ready``
     - 2
     - from ``rob``, combinational: the allocation ready of the bank that
       the port's line names

The two ports never carry lines of one context in the same cycle. An
allocation is accepted before any AR that covers the line is issued.

Pieces and the retire walker (``desc_engine``, ``stream_ctx``, ``retire``
and ``wr_master``), with one field per context where marked:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``piece_valid``, ``piece_ctx``
     - 1, 4
     - from ``desc_engine``: a piece for context ``piece_ctx``; the piece bus
       holds for this cycle and the next
   * - ``walk_done``
     - 1 a context
     - from ``stream_ctx``, through a few gates from its flops: both walkers
       are through the piece; the engine counts the context as free in this
       cycle
   * - ``ctx_done_valid``, ``ctx_done_ctx``
     - 1, 4
     - from ``wr_master``: the last AW of the context's oldest owed piece has
       gone to the write port
   * - ``rw_addr``, ``rw_left``, ``rw_data_left``, ``rw_first``, ``rw_pos``
     - 42, 3, 3, 1, 2 a context
     - from ``stream_ctx``: the retire walker's next line, the lines and data
       lines left in its piece (7 for seven or more), whether the next line
       is the piece's first, and its place in its group
   * - ``rw_slot``, ``rw_attr``, ``rw_start_hw``, ``rw_end_hw``, ``rw_pad_hw``
     - 6, 11, 5, 5, 6 a context
     - from ``stream_ctx``: the retire walker's copies of the piece's slot,
       AXI attributes (``{qos, prot, cache}``) and halfword ends, taken with
       the piece
   * - ``adv_valid``, ``adv_ctx``, ``adv_lines``
     - 1, 4, 3
     - from ``retire``, combinational: a release moves the context's retire
       walker on by ``adv_lines``
   * - ``wb_attr``
     - 11
     - from ``retire`` with ``wb_valid``: the burst's AXI attributes

Retirement (``retire`` and ``wr_master`` with ``rob``), one set per bank:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rdy_query_row``
     - 4 x 8
     - row asked about in each bank
   * - ``rdy_query_next``, ``rdy_query_load``
     - 4 x 8, 1
     - combinational: the next value of ``rdy_query_row`` and its load, so
       that each bank loads a copy of the row with it
   * - ``rdy_query_hit``
     - 4
     - from ``rob``, one cycle later: the line was open and its count was
       zero
   * - ``ret_valid``, ``ret_row``, ``ret_ctx``
     - 4 x (1, 8, 4)
     - read a ready line for retirement; held with the same row until
       ``ret_ready``
   * - ``ret_ready``
     - 4
     - from ``rob``, combinational: the read is granted with its last part,
       and the line is closed
   * - ``ret_data_valid``, ``ret_data``, ``ret_mask``, ``ret_fail``
     - 4 x (1, 512, 32, 1)
     - from ``rob``: the line's data in destination order, its
       halfword-valid mask, and whether an R beat for it had an error; in
       grant order within each bank, two cycles after the grant
   * - ``free_valid``, ``free_row``, ``free_ctx``
     - 1, 8, 4
     - from ``retire`` to ``line_alloc``: the context's group returns to the
       free list

Register requests (``reg_port`` to the core's descriptor queue, on
``clk_core`` at the core side):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``creq_valid``
     - 1
     - one-cycle pulse: a register request has crossed into the core
   * - ``creq_op``
     - 2
     - 0 ``PUSH``, 1 ``POP``, 2 ``QUEUED`` read, 3 ``CPL`` read
   * - ``creq_desc``
     - 256
     - the staged descriptor, stable from ``creq_valid`` until the answer
   * - ``cresp_valid``, ``cresp_err``, ``cresp_data``
     - 1, 1, 32
     - to ``reg_port``: one-cycle pulse with the answer, after the action
       has taken effect in the core; ``PUSH`` returns the sequence number,
       ``QUEUED`` and ``CPL`` the register value
   * - ``cpl_waiting``
     - 1
     - to ``reg_port``: level, a completion record is waiting

The core answers each request exactly once, in order, and holds no more
than one. A request pending when the core's reset asserts is dropped on both
sides, and the register side answers it with ``reg_err``.

Register requests across resets
-------------------------------

``PUSH``, ``QUEUED``, ``CPL`` and ``POP`` hold core state and are served by
a round trip over the register-request signals above. The register side
answers only after ``cresp_valid``, so an acknowledged ``PUSH`` or ``POP``
has taken effect in the core.

- While the register port's copy of the core reset level is high
  (``core_reset_seen``, ``STATUS`` bit 0), the register side answers these
  four with ``reg_err`` and sends nothing to the core.
- When the core's reset asserts with a request pending, both sides drop it
  and the register side answers with ``reg_err``.
- When the register reset asserts with a request pending, the register side
  drops it and gives no answer. The core may or may not have acted, and
  software finds out after the reset:

  - A ``PUSH`` took effect if ``QUEUED`` is one more than the number of
    descriptors that software has pushed and not popped. Its sequence
    number is then the one after the last that software was given, and its
    completion record will carry it.
  - A ``POP`` took effect if ``CPL`` no longer shows the record that
    software meant to pop, which it tells by the record's sequence number.
  - A read of ``QUEUED`` or ``CPL`` changes nothing and is simply repeated.

The sequence counter sits in the core's descriptor queue and, like the AXI
port layers, is reset only by both resets together. The core keeps its
completion records and the queued count through a register reset alone.
``cpl_waiting`` is a level, so the register side sees the waiting records
again as soon as it leaves reset.

Memories
--------

Every macro is single-port, with one read or one write a cycle and no
write mask. Read data appears 218 ps after the clock. The views are
typical-only, so reads are timed with a 10% derate and the figures that
rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - RAM
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - ROB data, one quarter line each
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - ``rob_data_ram``
   * - ROB halfword-valid masks
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - ``rob_mask_ram``
   * - read tags (``arid[0]`` selects the RAM)
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - ``tag_ram``
   * - descriptor queue (64 descriptors)
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - ``desc_ram``

The kit ships empty stubs for the 128 x 64 and 64 x 256 RAMs, so we write
their simulation models ourselves. A tag is written at AR issue and read
for each returned beat. The ID allocator takes its ID from the tag RAM that
is not being read in that cycle, and waits a cycle when that RAM has no
free ID. Each RAM clock is gated by its enable inside the wrapper, and in
shift mode every RAM enable is held off.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
   * - core clock
     - ``clk_core``
     - 714 ps (1.4 GHz)
     - 20 ps, 8 ps
   * - register clock
     - ``clk_reg``
     - 4.0 ns (250 MHz), asynchronous to ``clk_core``
     - 120 ps, 8 ps
   * - both, in scan shift
     - same ports
     - 10 ns (100 MHz)
     - as above

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

Every register group sits behind a clock gate (the ``clock_gate`` wrapper
around an ICG cell) with ``scan_en`` on its test enable. Each gate's enable
includes its domain's synchronous reset, so gated registers still reset.
The RAM wrappers are the exception. Their gate's enable is the access
enable with ``scan_en`` taken out and its test enable is tied low, so the
RAM clocks stop in shift mode.

Signals cross between the clocks only through the crossing wrappers. Each
crossing passes a flag through a two-stage synchronizer, and the data beside
it (the staged descriptor, an answer, a record) is held stable from the flag
until the answer. Those data paths are bounded by a datapath-only maximum
delay of one ``clk_core`` period instead of being cut, so a long wire
cannot eat the sampling margin.

Resets at the top
-----------------

The top holds four reset synchronizers, each of which asserts at once and
releases after three clocks of its own clock:

- ``rst_core``: ``rst_core_n`` on ``clk_core``
- ``rst_reg``: ``rst_reg_n`` on ``clk_reg``
- ``core_in_reset_reg``: ``rst_core_n`` on ``clk_reg``
- ``reg_in_reset_core``: ``rst_reg_n`` on ``clk_core``

The AXI port layers are reset by ``rst_core & reg_in_reset_core`` (both
resets together). Each side of a crossing is cleared by its own reset or by
the other domain's reset seen in its clock.

A synchronizer's output asserts at any point of the clock period. Logic
that keeps running through a reset therefore reads its level through two
flops of its own clock and takes every decision from the second, so that
all of it sees the reset at the same edge:

.. list-table::
   :header-rows: 1

   * - Logic
     - Level
     - Flops
     - Acts on the fall at edge
     - Sees the rise at edge
   * - AXI port layers
     - ``rst_core``
     - ``core_reset_meta``, ``core_reset_seen`` on ``clk_core``
     - 3rd or 4th
     - 6th or 7th
   * - units behind them
     - ``rst_core``
     - the port's ``core_reset_seen``, then the unit stage
     - 4th or 5th
     - 7th or 8th
   * - register port
     - ``core_in_reset_reg``
     - ``core_reset_meta``, ``core_reset_seen`` on ``clk_reg``
     - 3rd or 4th
     - 6th or 7th
   * - register crossing, destination
     - ``reg_in_reset_core``
     - ``dst_clear_meta``, ``dst_clear_seen`` on ``clk_core``
     - 3rd or 4th
     - 6th or 7th

Edges are counted in the flops' own clock from the fall or rise of the
reset pin, and the later one applies when a synchronizer resolves late. The
unit stage takes the read port's flop for read issue and the ROB and the
write port's for the rest. While both resets are low it takes ``both_low``
instead, so that the units' resets are known from the first edge after
power-up, and the units may then reset before their port stops.

Reset lengths
-------------

Each synchronizer asserts its output as soon as its reset pin falls, and
the stages of Resets at the top carry it to the synchronous resets. The
register domain has no stage in the RTL, and its figure keeps one for a
pipelined tree. An AXI port layer forces its valid and ready toward the
core low from ``core_reset_seen``, so it has stopped taking and offering
transfers by the edge at which its units reset. The register port's
request capture is forced low straight from ``rst_reg``. Its answer
(``reg_ack``, ``reg_err``, ``reg_rdata``) is held in flops that the register
reset clears at the next ``clk_reg`` edge and a core reset leaves alone, so
an answer loaded at the edge before either reset falls is still seen at the
next edge, and its access has taken effect.

A reset is long enough when every flop that it must clear, on both sides of
every crossing, has seen it at a clock edge. We do not count the
three-clock release of the synchronizer, which only lengthens the reset
that the logic sees, except in the combined reset, whose count includes
it.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear
     - Clocks (edge seen, stages, flop)
     - Time
   * - ``rst_core_n``
     - core domain, through ``rst_core``, the port layers' flops and the
       unit stage
     - 1 + 3 + 1 of ``clk_core``
     - 3.6 ns
   * - ``rst_core_n``
     - register side of every crossing, through ``core_in_reset_reg`` and
       the register port's flops
     - 1 + 2 + 1 of ``clk_reg``
     - 16 ns
   * - ``rst_reg_n``
     - register domain, through ``rst_reg``
     - 1 + 1 + 1 of ``clk_reg``
     - 12 ns
   * - ``rst_reg_n``
     - core side of every crossing, through ``reg_in_reset_core`` and the
       destination's flops
     - 1 + 2 + 1 of ``clk_core``
     - 2.9 ns
   * - both together
     - AXI port layers and the sequence counter, through the count of
       ``rst_core & reg_in_reset_core``
     - 43 edges of ``clk_core`` (``BOTH_EDGES``), 40 of them in the overlap
     - 28.6 ns of overlap

A handshake in flight needs no more. A value that one side launched before
it was cleared can still sit in the other side's two-stage synchronizer,
but those stages are reset as well, so it is gone at the first edge at
which their reset is seen. A register request in flight is dropped on both
sides by the same clears. The separate resets therefore need 16 ns at
most (four ``clk_reg`` cycles).

The combined reset needs far more. It is asserted once both synchronized
resets have been high at 43 ``clk_core`` edges in a row, and the last three
of those edges come from the release of the synchronizer whose pin rises
first. The pins must therefore overlap for 40 ``clk_core`` cycles, which
28.6 ns guarantees (39 cycles, about 28 ns, when that synchronizer resolves
a cycle late).

The interface specification asks for each reset to be held low for at
least 32 ns (eight ``clk_reg`` cycles, 45 ``clk_core`` cycles) with both
clocks running, and counts both resets as together when they are low at
the same time for at least that long. That leaves 3.4 ns over the combined
reset's need, which is all the room there is for skew between the two
resets in the chip's reset trees. In shift mode ``test_mode`` holds every
synchronizer output off.

A core reset alone
------------------

A core reset alone abandons every queued and active descriptor, but the
fabrics stay live and still owe responses. If the block withdrew an offered
request or lost count of what it owes, a stale R beat would merge into a
new descriptor's lines, the fabric would take new W beats as the end of an
old burst, and old B responses would complete new descriptors. The AXI port
layers (``axi_rd_port`` and ``axi_wr_port``) therefore stay out of a core
reset alone:

- Each acts on the reset at the third ``clk_core`` edge after
  ``rst_core_n`` falls, or the fourth when late (Resets at the top). An AR,
  AW or W beat first offered before that edge is a normal transfer, strobes
  included.
- An AR, AW or W beat that is offered at the pins at that edge stays
  offered, unchanged, until it is accepted. A request inside the port layer
  that has not yet been offered is dropped.
- They count only handshakes at the pins: read bursts owed (one for each
  AR handshake, one off for each R beat with ``rlast``), write responses
  owed (one for each AW handshake, one off for each B handshake), and the
  length of every W burst whose AW was accepted and whose beats are not all
  sent.
- Each drains from that edge until it owes nothing, which usually runs on
  after the reset ends. Every R beat and B response still owed is accepted
  and dropped (``rbeat_valid`` stays low, and ``bready`` stays high as the
  interface specification requires), and every W burst still owed is
  finished with all strobes low and ``wlast`` on its last beat.
- Each side waits only for its own drain. A new AR waits until the core is
  out of reset, the offered AR is accepted and no R beat is owed, and a new
  AW until the core is out of reset, the offered AW is accepted and no W
  beat or B response is owed. Stale R beats, W beats and B responses stay
  on their own side, so nothing can mix. When the first new AR goes out
  every read ID is free, so the ID free list starts full.

The counters are as wide as the most that the block can owe (256 read
bursts, and the write side's own limit on bursts in flight). During the
drain the logic behind R and B is the port layer's own drop path, which is
not in reset, so no port accepts a transfer for logic that is in reset.
The exception is a core reset that falls while the register reset is low.
The units then reset from ``both_low`` up to two edges before their port
acts, and an R beat or B response that the port passes on in those edges
is lost with the abandoned descriptors.

The register domain sees the core in reset through ``core_in_reset_reg``
and the register port's two flops. It shows this in ``STATUS``, answers
``PUSH``, ``QUEUED``, ``CPL`` and ``POP`` with ``reg_err``, and adds the
descriptors that had been pushed and not popped to ``FLUSHED``. The count
comes from a mirror of the queued count that the register port keeps from
the core's answers. Only a core reset clears it, and after a register reset
an internal ``QUEUED`` read corrects it for an access that the reset cut
off (the interface specification, Resets, gives the window that remains).

A register reset alone, and both together
-----------------------------------------

A register reset alone returns the registers to their reset values and
lowers ``reg_irq``. The core goes on with the queued descriptors, keeps
their records and the queued count, and serves them once the register
domain is back (see Register requests across resets).

Both resets together reset the whole block, including the AXI port layers
and the sequence counter. The port layers' own reset holds their valid and
ready outputs low, and the fabric ports are reset with them as the
interface specification (Resets) requires.

Scan
----

The block has full scan with mux-D flops (SDFH). Scan flops have no
asynchronous reset, which is why every reset is synchronous behind its
synchronizer. The synchronizer flops are the only flops outside the chains,
and ``test_mode`` holds their outputs off.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops a chain (at 36,000 flops)
   * - 30
     - ``clk_core``
     - ``scan_in[29:0]``, ``scan_out[29:0]``
     - about 1,200
   * - 2
     - ``clk_reg``
     - ``scan_in[31:30]``, ``scan_out[31:30]``
     - about 250

Chains are stitched by placement after a first global placement, are
balanced in length within each clock, and never mix clocks. Clock gates
pass the clock in shift through ``scan_en`` on their test enable, and every
RAM enable is held off. A load of the longest chain takes about 12 us at
100 MHz.

Floorplan
---------

The block is a single flat level. There are no hardened partitions, since
its cells fit one level and the ROB, the crossbar and their RAMs form one
physical unit. Its timing is therefore flat by construction: there are no
partition views, so no flat timing across a hierarchy has to be reconciled
with them.

Outline
~~~~~~~

The outline was derived from the netlist at RTL freeze and is frozen with
it. The core area is the standard-cell area after the scan swap plus the
macro area, over the starting utilization of 0.58, in a rectangle of width
to height 1.6 to 1. The core lies 2.16 um inside the die on every side. The
die is then put on the chip's 0.256 um grid of M6 and M7, and the core on
whole sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after the scan swap, freeze netlist
     - 18,296 um2
   * - 16 x ``fakeram_256x128`` (16.72 x 84.0 um)
     - 22,472 um2
   * - 4 x ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 1,404 um2
   * - 2 x ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 722 um2
   * - 1 x ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1,556 um2
   * - macros
     - 26,155 um2
   * - core area, (18,296 + 26,155) / 0.58
     - 76,640 um2
   * - die height ``h`` from (1.6 h - 4.32)(h - 4.32) = 76,640
     - 222.372 um
   * - die on the 0.256 um grid (869 and 1,390 pitches)
     - 355.840 x 222.464 um, aspect 1.5995
   * - die area, the limit in the specification's locked targets
     - 79,162 um2
   * - core on whole sites and rows (6,509 sites, 807 rows)
     - 351.486 x 217.890 um, 76,585 um2

The flow takes the die from these fixed figures and no longer from the
netlist. The floorplan stage prints the starting utilization that the
present netlist gives in the frozen outline. At the present netlist
(18,528 um2 of cells after the scan swap) it is 58.3%, which the floorplan
check holds to 58% within one point. Padding reserves two sites beside
some 65,000 cells, about 1,900 um2 more, so cells and padding fill about
40% of the area outside the macros at the start.

Macros
~~~~~~

Every macro has its pins on its west edge in R0, on M4, with the read
outputs in the low part of that edge.

- The ROB data RAMs stand in two rows of eight, against the north and
  south edges of the core, which lies 2.16 um inside the die. Banks 0 and 1
  are in the north row and banks 2 and 3 in the south, bank 0 and bank 2 at
  the west end. A row is four pairs, and each bank is two pairs.
- In each pair the west macro is mirrored (MY), so that both pin edges face
  a channel of 12 um. The channel carries the routes to the RAM pins, and a
  soft blockage keeps placed cells out of it. With the bank logic placed in
  the channels, the router's last markers gathered on M6 over the pins of
  the middle pairs. Pairs stand back to back. A row is then 8 x 16.72 +
  4 x 12 = 182 um long.
- The south row is also mirrored about x (MX for the east macro of a pair,
  R180 for the west one), so that its read outputs face the band as the
  north row's do.
- The band between the rows is 217.89 - 2 x 84 = 49.9 um tall. It carries
  the crossbar output east and then north and south into the channels, and
  the registered retire data east. It also holds the crossbar output
  registers beside each bank, the line state and the bank schedulers.
- The mask RAMs stand at the ends of the rows, against the north and south
  edges beside their banks' end macros, so that the band's mouths stay open
  on every layer. Banks 0 and 2 have theirs at the west end, banks 1 and 3
  at the east end.
- The tag RAMs stand in the west region at the band's height, one above the
  other, beside the R capture flops. The descriptor queue stands in the
  south-west corner with the descriptor engine and the register domain,
  beside the register pins.

Regions
~~~~~~~

The west region takes 60% of the width left beside the rows and their
mask RAMs, because it holds about two thirds of the logic outside the ROB.
In the frozen outline the rows run from x = 102.3 um to 284.1 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - west
     - 100 um
     - R capture and AR flops at the edge, tag RAMs, crossbar, read issue,
       source and allocation walkers, mask RAMs of banks 0 and 2, and in
       the south-west corner the descriptor queue, descriptor engine and
       register domain
   * - rows and band
     - 182 um
     - data RAMs, and in the band the write buffer, crossbar output
       registers, line state and bank schedulers as the placer spreads them
   * - east
     - 69.6 um
     - retire walkers, burst buffer, AW, W and B flops at the edge, mask
       RAMs of banks 1 and 3

The write master and the AXI write port are fenced into the east region
for global placement, beside their pins. Left free, the placer put them in
the band, where the ready inputs crossed about 100 um of wire. Fences
around the banks and the write buffer as well closed placement but could
not be routed, so the banks are left to the placer.

At the middle of the rows about 1,100 crossbar wires run east to banks 1
and 3, and about 1,100 retire wires run east from banks 0 and 2. The band's
M2, M4 and M6 tracks and the M6 tracks over the rows give about 3,800
east-west tracks there. The global-route congestion map checks this.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Interface
     - Pins
   * - west
     - M4, M6
     - AXI read master
     - 607
   * - east
     - M4, M6
     - AXI write master
     - 673
   * - south
     - M5, M7
     - register port (77), clocks and resets (4), test (66)
     - 147
   * - top
     - M9
     - ``VDD``, ``VSS`` straps
     -

Pins sit beside the logic that they serve and never on a reserved track or
inside its keep-out. The west edge gives about 0.36 um a pin against an M4
pitch of 0.048 um, so pin density is no concern. ``clk_core`` enters on the
south edge into the south-row channel nearest the middle of the die (x
about 170 um), and its first buffer stands in that channel. The rows sit
east of the die's middle, so this channel, not the one nearest the middle
of the row, gives the shortest way to the farthest sink.
``clk_reg`` enters beside the register domain.

Manufacturability rules
-----------------------

Three product rules tighten the kit. A script on the routed database
reports the violations of each, and each count must be zero.

Clock layers
~~~~~~~~~~~~

Every clock net from ``clk_core`` or ``clk_reg`` down to the clock pins of
the last clock-gate level, and every clock net that has no clock gate above
it, routes on M5 to M7. Wires on M1 to M4 are allowed only in the via stack
and pin stub at each pin. Nets below the last clock gate, the RAM clocks
behind their wrapper's gate among them, may use any signal layer.

Padding
~~~~~~~

One site (0.054 um) of padding sits on each side of every flop, clock gate
and cell with five or more signal pins. Supply pins are not counted, since
the rule names flops and clock gates separately, which would be needless if
their supply pins already made five. On the routed database the nearest
instance in the row that is not a filler cell lies at least one site away
on both sides. Tap cells count as instances.

Reserved tracks
~~~~~~~~~~~~~~~

Every fourth M6 track (``y = 0.016 + 0.256 k`` um) and every fourth M7
track (``x = 0.016 + 0.256 k`` um), counted from the die origin, carries no
block wire, via or pin. Those tracks belong to the chip's global nets. No
block shape on M6 or M7 may come closer to a reserved track's centre line
than half its minimum width plus the spacing that the kit requires between
a minimum-width wire and that shape:

.. list-table::
   :header-rows: 1

   * - Block shape on M6 or M7
     - Keep-out from the centre line to the shape's edge
   * - minimum width (0.032 um), pins and via landings included
     - 0.016 + 0.032 = 0.048 um
   * - any wider shape
     - 0.016 + 0.072 = 0.088 um

A minimum-width wire on the next track lies exactly 0.048 um away, so three
tracks in four stay usable. A wider shape between two reserved tracks has
0.256 - 2 x 0.088 = 0.080 um of room, and the kit's next width after
0.032 um is 0.160 um, so no wider shape fits. M6 and M7 therefore carry
supply only as minimum-width landings. The block's origin sits on a
multiple of 0.256 um of the chip's M6 and M7 grids, and the LEF abstract
keeps the reserved tracks and their keep-outs open.

Power grid and IR drop
----------------------

The block draws about 233 mW at SS. The macros add 83 mW (16 x 4 + 1 x 4 +
4 x 2.5 + 2 x 2.5) and the logic roughly 150 mW. That is 370 mA on each
rail over a core of 0.075 mm2, or 3.1 W/mm2. The static drop may be at most 3% of the
supply on each rail, judged at SS, which is 18.9 mV at 0.63 V. The block is
flat, so the whole limit is its own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the cell rows
     - kit rail
     - 0.27 um rows
   * - M5
     - vertical straps, ``VDD`` and ``VSS`` side by side, across the RAMs to
       their M4 supply pins
     - 0.12 um
     - 2.16 um a pair
   * - M6, M7
     - minimum-width straps on the middle track of a group of four, between
       reserved tracks, and via landings
     - 0.032 um
     - 2.048 um a pair
   * - M8
     - horizontal straps, ``VDD`` and ``VSS`` alternating
     - 1.6 um
     - 2.8 um, so 5.6 um for each rail
   * - M9
     - vertical straps, ``VDD`` and ``VSS`` alternating, which are the
       block's power pins
     - 1.6 um
     - 2.8 um, so 5.6 um for each rail

The 1.2 um gap between M8 or M9 straps meets the kit's 1.0 um spacing for
wide wires over a long run.

Bumps
~~~~~

The chip's bumps over the block lie on a 40 um grid, with ``VDD`` and
``VSS`` alternating in a checkerboard, so the bumps of one rail lie 56.6 um
apart on the diagonals. Each bump is a 16 um pad that lands on the M9
straps of its own rail under it. The M9 straps of one rail repeat every
5.6 um, so wherever the chip places the block, two or three of them lie
under every pad. Sign-off takes the bumps at ``x = 20 + 40 i``,
``y = 20 + 40 j`` um from the block origin, ``VDD`` where ``i + j`` is
even. It feeds each rail at its bumps only, with four source points 4 um
apart along each of the rail's M9 straps under the pad, and not along whole
straps.

Budget
~~~~~~

Each bump feeds 3,200 um2, or 15.7 mA. The M8 and M9 straps of one rail
cover 1.6 / 5.6 of each layer, so at the kit's 0.4 ohm a square each rail
sees about 1.4 ohm a square. A bump that feeds current ``I`` to its area
from a pad of radius ``r0``, through a sheet of ``Rs`` ohm a square, drops
at distance ``d``

    V = I Rs / (2 pi) (ln(d / r0) - 1/2).

We take ``d`` = 40 um (the farthest point from a bump of the same rail) and
``r0`` = 8 um, and allow 1.5 times the mean current density where the logic
is densest.

.. list-table::
   :header-rows: 1

   * - Part of the drop
     - Mean density (mV)
     - 1.5 x density (mV)
   * - M8 and M9 mesh
     - 3.9
     - 5.8
   * - M7 and M6 straps and the vias from M8 down to M5
     - 0.8
     - 1.3
   * - M5 straps and the rails
     - 0.1
     - 0.2
   * - total
     - 4.8
     - 7.3

That leaves more than half of the 18.9 mV. The figures are estimates on the
planned power. The early grid analysis at placement and the sign-off
analysis at SS with the bump sources decide.

Timing
------

The block is one flat level, so there is no hierarchy to time across, and
flat timing across a hierarchy does not apply. Timing is closed at SS,
0.63 V and 100 C with 5% OCV, and hold also at FF.

Core budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``clk_core`` period
     - 714
   * - setup uncertainty
     - -20
   * - skew, at its limit
     - -60
   * - 5% OCV on about 200 ps of clock path not shared by launch and capture
     - -20
   * - left for the data path, divided by 1.05 for the data path's OCV
     - about 585
   * - SRAM read, 218 ps with a 10% derate
     - -240
   * - left after an SRAM read for wire, logic and setup
     - about 345

The pipeline is cut to fit these figures. The crossbar output is
registered beside each bank, the retire data is registered in each channel
before it crosses the band, and every port is a flop. SRAM inputs have a
setup and a hold of 50 ps each, so hold repair adds up to about five
buffers on each of some 2,800 SRAM input pins. At the trial netlist, placed
slow-corner setup slack must be no worse than -36 ps (5% of the period).
Figures that involve the RAMs are estimates, since their views are
typical-only.

Clock tree
~~~~~~~~~~

Insertion delay is at most 380 ps and skew at most 60 ps, SRAM clock pins
included. The SRAM clock pins sit behind their wrapper's gate on the same
tree as the flops and are balanced with them. The farthest sink (the
north-east corner) lies about 405 um (Manhattan) from the ``clk_core``
entry, so the trunk runs on M5 to M7 with large buffers, branches along
the band and up the channels, and leaves little slack against the 380 ps.
The memory crossbar and HBM fabric neighbours exchange port flops with this
block on a balanced tree, which is why the port budgets count from the mean
clock arrival. ``clk_reg`` has a small tree of its own in the south-west
corner.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the default and synthesis maps to it alone. SLVT is used only by
repair on paths that need it, and at most 28% of instances may be SLVT. The
share is measured after each repair step.

Ports
~~~~~

Every AXI and register signal is registered at the port in a register
slice with a skid buffer. Budgets count from the mean clock arrival at the
port registers, so a port flop's own offset from the mean, within the skew
limit, comes off what is left inside.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget, in and out (func mode)
     - Left inside
   * - AXI read master (``axr_``)
     - west
     - 300 ps
     - 714 - 300 - 20 = 394 ps
   * - AXI write master (``axw_``)
     - east
     - 370 ps
     - 714 - 370 - 20 = 324 ps
   * - register port (``reg_``)
     - south
     - 1.8 ns
     - 4.0 - 1.8 - 0.12 = 2.08 ns
   * - clocks and resets (``clk_``, ``rst_``)
     - south
     - resets asynchronous, bounded at 714 ps to their synchronizers
     -
   * - test (``scan_``, ``test_mode``), and every port in shift mode
     - south
     - 3.0 ns of 10 ns
     -

RTL freeze
----------

The RTL is frozen at commit ``f9bea9e``. Its last changes came from the
placed and routed timing reports: the write buffer's credit, a bank's retire
flag, the AXI write port's ready inputs and the ready query. At that commit
the bench's runs reach 99.7% of the RTL's lines and 99.2% of its branches,
and synthesis gives 89,154 cells. A later RTL change must name the report,
review finding or failing test that calls for it.

The outline is frozen with it, at 58.0% starting utilization of 18,296 um2
of cells after the scan swap and 26,155 um2 of macros:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
   * - die
     - 355.840 x 222.464
   * - core, 2.16 um inside the die
     - 351.486 x 217.890

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The write master keeps each retired line's halfword mask in its line
       buffer and drives the W strobes of a ROB line from it.
     - Sign-off's RTL check (``rtl:macros``) on the layout of ``a37db34``:
       the mask RAMs' read data reached no output, because the strobes came
       from the burst's range ends.
   * - A bank's retire output registers and the write port's W output
       registers are clocked by four gates each, one for each quarter of the
       line, in place of one gate.
     - The project's clock check on the layout of ``a37db34``: the latest
       clk_core pin, behind the bank's single gate, arrived at 384.3 ps at
       SS against 380. The flow's final timing on the first netlist with the
       stored masks: the path from ``axw_wready`` to the single W gate's
       enable missed by 22.2 ps, since that gate was clocked 180 ps ahead of
       the mean arrival.
   * - The reorder buffer's longest paths are shortened with no change of
       cycle. A bank's decoded row holds its low half four times, and the
       line-state read selects by the high half last. The write buffer's
       entry checks take their own copies of each entry's bank and RAM and
       of each port's choice, and compare an entry with its own port's
       choice alone. The fields of a port's choice come from a tree over
       the ready entries. Each bank has a write register of its own, with
       its drain read and write decoded a cycle ahead. The free count and
       the credit's room form a sum for every change of the count, and the
       change chooses last.
     - Placement reports of the frozen RTL: the decoded row reached the
       line-state read through four buffer levels and about 100 loads, and
       missed by up to 39.5 ps. The port's choice and an entry's RAM index
       reached the next choice with up to 32.4 and 18.2 ps missing, and the
       room reached the credit with 8.6 ps to spare. Global route of the
       frozen RTL: port 1's write data register drove the data RAMs of
       banks 1 and 3, on both sides of the RAM rows, and missed by 46.6 ps.
       The bench and the ROB unit cases give the same cycle counts and
       rates as before.
   * - The group cap per context is derived from ``NUM_STREAMS`` as
       ``max(ceil(256 / NS), 64)``, which is 128 at the built size, and the
       completion tracker's group ring is sized to it.
     - At ``NUM_STREAMS`` = 2 the fixed cap of 64 groups let the two
       contexts hold at most 128 of the 256 groups. ROB rows 128 to 255 of
       every data RAM, and half of each mask RAM, never carried data, so a
       mutant that acts only on those rows survived the mutant check.
   * - A context takes its next piece once its walkers are through, and its
       retire walker takes the piece from a pending register at the last
       release of the one before. The engine splits over every context when
       none is free, keeps the trackers of two owed pieces a context, and
       hands the AXI attributes to the write master with each burst. Retire
       keeps one group list a context across pieces.
     - The workload run read 0.931 on R and 0.930 on W against the goal of
       1.0, because a context was free again only at its piece's last AW and
       the next piece's reads started about 290 cycles late. With the change
       it reads 0.999 and 0.997.
   * - ``walk_done`` comes from the context's flops through a few gates, and
       the engine counts the context as free in the cycle that it rises.
     - The workload run with the change above: the reads stopped for 4
       cycles in the window at the restart from aligned rows to the first
       shifted copy. A free context now gets its next piece two cycles
       sooner, and the reads stop for 2 cycles (3,956 R beats in 3,958
       cycles, 0.999). W reads 0.996, 15 idle cycles against 13, from the new
       phase of the restarts. Over the whole run W idles 18 cycles either
       way. Rates gives what the two read cycles come from, and why W cannot
       reach 1.0 over this window.
   * - The source walker works out the line step past a row's end when the
       row loads, and a window pop only clears the top bit of
       ``burst_line``.
     - Placement of the netlist with the first change: the path from
       ``burst_shift`` to ``burst_line`` in ``g_ctx[0].u_ctx`` arrived at
       729 ps against 670 (-59.6 ps, 14 logic levels). At placement the same
       endpoint now has +59.2 ps, and the worst path of the block is -2.1 ps
       in the read port's outstanding count, which no change touched.
   * - The descriptor engine asserts that a context that owes a piece
       holds a valid tracker for it, in both places.
     - The review of the hand-over (finding H1 in the design review): a
       piece sent in the cycle of the last AW of the only piece owed must
       keep its tracker, which the text had not stated.
   * - Retired lines take a register stage between the banks and the write
       master's line buffer. Each bank's mask and ``failed`` output bits
       have a clock gate of their own instead of riding with a quarter's
       data. Each bank's quarters covered by an arrival are held in a
       register on the free clock, which drives the RAMs' write selects.
     - Global route of the netlist with the changes above on the frozen
       outline: bank 0's output register to the line buffer at the east
       edge missed by 65.9 ps (about 240 um of wire, launched 82 ps late).
       With the stage, the path from bank 0's mask RAM to a mask bit placed
       by data RAM 2 missed by 46.7 ps and by 17.1 ps after routing. With
       the mask gate, the AND of ``arr_valid`` and the quarters covered,
       which fans out to each RAM's address and data selects, missed by
       62.2 ps. With all three, global route reads -42.8 ps and detailed
       routing +9.2 ps. The stage lengthens the credit loop of the line
       buffer by a cycle, so the workload's W rate falls from 0.996 to
       0.992. A fourth line a bank was not taken. In the closure pass it
       brought W back to 0.995, and the netlist of the pass's third flow,
       which did not yet hold the covered quarters in registers, filled
       62.0% of the outline at the start and placed at -36.3 ps. This row
       first gave the fourth line about 1,900 um2 of cells (3.4 points of
       utilization). No recorded run gave that figure, and at 766 um2 a
       point it would be 2.5 points. On a copy of the RTL of ``4383f50``
       the fourth line measured 1,003 um2 and placed at +14.4 ps (see The
       return stage and the credit loop).
   * - The line allocator grants up to two contexts a cycle, the second
       next after the first in round-robin order, and only one of the two
       may open a group. A queue of four lines in grant order feeds two
       allocation ports, port 0 for banks 0 and 2 and port 1 for banks 1
       and 3. The head goes out on its bank's port and the line behind it
       on the other port when it belongs to another context. The ROB takes
       each port on its own, and the contexts take up to two accept events
       a cycle (``accept_valid[1:0]``, ``accept_ctx[7:0]``), at most one
       for each context.
     - The workload goals, and the run record Workload windows. On the RTL
       of ``4383f50`` R read 0.999630, with 2 idle cycles at the move from
       two-beat to four-beat bursts, where the allocator's one line a cycle
       held back the longer bursts. Allocation alone (trial A in Changes
       for full rate) took R to 1.000000 but lost W to retire reads
       refused for allocations, so the change was made together with the
       next one. The trial of both (A'+B2) read 1.000000 on R and W. On
       the RTL with both changes the workload run prints 1.000000 for R
       and W at seeds 1 to 10 (tb/README.rst).
   * - A bank serves a retire read part by part, each data RAM reading its
       quarter and the mask RAM the mask in any cycle that leaves that RAM
       free, with the retire part last in each RAM's order. The request
       keeps its row and line buffer credit until the grant, which comes
       with the last part. A mask part that lost the mask RAM to an
       allocation holds the bank's allocation ready low for the next cycle.
       The ``failed`` bit is read after the grant, and each quarter's
       output register loads in the cycle after its own read, each on a
       clock gate of its own.
     - The workload goals, and the run record Workload windows. On the RTL
       of ``4383f50`` W read 0.995109 over the steady-state windows, with
       24 idle cycles: 17 waited for a retire read that its bank refused
       for arrivals and allocations, and 7 for the line buffer's credit
       loop. The trial of both changes (A'+B2) read 1.000000 on R and W.
       On the RTL with both changes the workload run prints 1.000000 for
       R and W at seeds 1 to 10 (tb/README.rst).
   * - A data part of a retire read that has waited four cycles of its
       request claims its RAM for the next cycle, so the write buffer takes
       no drain into that RAM and chooses no read-modify-write for it.
       Arrivals keep first place.
     - Review finding F3 (design review, Review of the full-rate plan):
       behind split-quarter drains a retire part had no bound, and the
       bank's later lines and their AWs waited behind it. In the ROB unit
       case of a four-halfword shift at four interleaved IDs the longest
       wait falls from 10 to 4 cycles at the same rate (0.889). The
       workload run prints the same figures as without the limit at seeds 1
       to 10.
   * - The AXI port layers, the register port and the register crossing's
       destination read the reset level that they run through over two
       flops of their own clock and take every decision from the second.
       The units' reset stage takes the port layer's second flop, or
       ``both_low`` while both resets are low. The register reset no longer
       clears the register port's mirror of the queued count.
     - The reset split test (``tests/reset_split``, ``make test-resets``)
       lets one endpoint at a time see a reset level 40 ps apart from the
       others, across a clock edge. On the RTL before the change 29 of its
       104 runs failed, with AR and AW sent twice, W beats with the wrong
       data or strobes, register requests answered twice or never and
       ``FLUSHED`` wrong. ``tests/flushed`` read ``FLUSHED`` as 0 for core
       resets 20.0 to 29.1 ns after a register reset (review finding S5).
       Both pass on the changed RTL, where the reset split test has 18
       runs.
   * - A tag RAM's ID pointer that stands on a busy ID moves to the ID that
       its RAM releases in that cycle, and steps one ID a cycle while none
       is released (``ed864e3``). No flop is added.
     - The rate bench at NS = 12: the pointer stepped one ID a cycle past
       busy IDs, so once every ID of a RAM was busy it passed all of them
       before it reached the first one released, and a burst waited while
       IDs were free. In the synthesis of ``ed864e3`` and of the commit
       before it, read issue grows from 2,218 to 2,283 cells (324.5 to
       330.2 um2) at NS = 2. The figures of both rows are given below.
   * - From NS = 3 on each bank of the write master's line buffer holds
       five lines, the burst queue 16 bursts and retire's free queue 8
       groups, with retire's credits and the write master's counts of
       available lines widened (``deae683``). At NS = 2 every size and
       width is as before.
     - The rate bench at NS = 12: three lines a bank, the free queue's room
       for two groups and the eight bursts each stopped W in turn on
       aligned rows. Retirement and the write side derives the sizes.
   * - A context's burst may leave in the cycle of its window pop
       (``0ad6ec5``), and while its line lies past the first group it takes
       the line from the window's second group.
     - The rate bench: a context reading alone held its burst in every pop
       cycle, so it issued four bursts in five cycles. ``line_rows`` read R
       0.999535 at NS = 4 and 0.991919 at NS = 5 and reads 1.000000 at both
       now, and at NS = 2 it went from 14 to 11 idle R cycles. The unit
       grows by about 16 cells a context in a synthesis of the unit alone.

The table below gives the ID pointer and the write side's sizes together.
We ran the rate bench of
``b04acfd`` at NS = 12 and seed 1 on its RTL and on a copy with
``rtl/rd_issue.v``, ``rtl/retire.v`` and ``rtl/wr_master.v`` as before
``ed864e3``. At NS = 2
the same pair of runs gives the same R and judged W in every case, and only
the unjudged W of ``short_rows`` moves (0.333488 to 0.333566).

.. list-table::
   :header-rows: 1

   * - Case
     - Before, R and W (idle cycles)
     - After, R and W
   * - ``rows``
     - 1.000000, 0.991699 (36)
     - 1.000000, 1.000000
   * - ``line_rows``
     - 1.000000, 0.992844 (31)
     - 1.000000, 1.000000
   * - ``every_context``
     - 0.978991 (92), 0.982188 (78)
     - 1.000000, 1.000000
   * - ``small``
     - 1.000000, 0.986697 (29)
     - 1.000000, 1.000000
   * - ``short_rows`` (W not judged)
     - 0.963029 (165)
     - 1.000000
   * - ``latency`` (L = 900)
     - 0.977715 (196), 0.977942 (194)
     - 1.000000, 1.000000

Changes for full rate
^^^^^^^^^^^^^^^^^^^^^

The whole sign-off run of ``4383f50`` left only the workload goals open.
``read_lines_per_cycle`` read 0.999 and ``write_lines_per_cycle`` 0.992,
against at least 1 for each. The workload run then took W over the
steady-state window of Rates and printed exact ratios, and on the same RTL
it read 0.999630 and 0.999508. Three losses of the RTL accounted for the
missing cycles, besides the one read that every piece start needs beyond its
lines. This part records the changes that were tried against them, with
their trials. Two of them are now made (A' and B2 below, two lines
allocated a cycle over two ports and retire reads served per RAM), and the
table above lists them. The credit change (C) and a fourth line a bank (D)
were considered and not taken. In this part the present RTL, netlist and
slack, and the columns headed Present, are those of ``4383f50``.

We measured on scratch copies of the RTL of ``3fd2e3f`` (the RTL of
``4383f50``), one copy for each change or set of changes. The rates come from
the bench of ``23cbedd``, and a figure from the earlier bench of ``3fd2e3f``
says so. A monitor bound into the bench read the block's internals by name
once a cycle. It is a tool of the trials and not part of the project. Unless a
row says otherwise, a figure comes from the workload run at seed 1 in
Verilator. R is ``read_lines_per_cycle`` over the span from the 15% to the 85%
point of the W beats, W is ``write_lines_per_cycle`` over the steady-state
window, and span W is ``write_lines_per_cycle_span``, whose bound from the
span's four piece starts is 0.999257. Each is given with its idle cycles. Area
is the cell area after the scan swap that the floorplan stage prints for the
frozen outline, where 766 um2 is one point of starting utilization. Slack is
at SS in functional mode from the flow's own timer. Placed figures use the
placement estimate with ideal clocks, and routed figures the detailed route
with the clock tree. The present slack is that of the final layout of
``4383f50``. A figure that no run gave is marked as an estimate.

The bench then changed once more: W is now taken over every steady-state
window kept 38 cycles from the W beats of start lines, together at least
3,000 cycles, the idle W cycles that pay piece starts leave the windows, and
the workload's ``UNPACK`` gives a second window beside the shifted copy's
(Rates). The figures below that name the steady-state window come from the
bench of ``23cbedd``, whose single window began in the cycle after the
second piece start. With the bench as it now stands, at seed 1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4383f50``
     - A'+B2 (trial)
   * - R over the span (idle cycles)
     - 0.999630 (2)
     - 1.000000 (0)
   * - W over the steady-state windows (idle cycles, owed to piece starts)
     - 0.995109 (24 of 4,907, none owed: 17 refused retire reads, 7 cycles
       of the credit loop, all but one in the ``UNPACK``)
     - 1.000000 (1 of 4,904, owed)
   * - span W against its bound
     - 0.994635, 0.999257
     - 0.999257, 0.999257

On A'+B2 the shifted copy's window has no idle cycle, and the credit loop's
cycles are gone with the refused reads. The one idle cycle left (7464) pays
the ``UNPACK``'s second piece start. It shows 56 cycles after that start
line, past the settling time, because the write side's delay varies from
line to line on that RTL, and the count of owed cycles takes it out of the
window. The trial therefore read 1.000000 on both rates, and the RTL with
both changes reads 1.000000 on both at seeds 1 to 10, with its one idle
W cycle in a window owed to a piece start.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change on the RTL of ``3fd2e3f``
   * - A
     - two lines allocated a cycle, each port open to every bank
   * - A'
     - as A, port 0 for banks 0 and 2 and port 1 for banks 1 and 3
   * - B
     - retire reads served per RAM
   * - B2
     - B, and the mask RAM serves a waiting retire read before the next
       allocation
   * - C
     - retire offers a read when a line buffer credit comes back in that
       cycle, a cycle before it reaches the count
   * - D
     - four lines a bank in the line buffer, with the return stage
   * - N
     - the return stage taken out (for reference only)

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``4383f50``
     - A'+B2
   * - R (idle cycles)
     - 1.0
     - 0.999630 (2 of 5,405: 3293-3294)
     - 1.000000 (0 of 5,380)
   * - W over the single window of ``23cbedd`` (idle cycles)
     - 1.0
     - 0.999508 (2 of 4,065: 3320, 3580)
     - 0.999508 (2 of 4,064: 3314, 3334)
   * - span W (idle cycles)
     - 0.999257, its bound
     - 0.994635 (29)
     - 0.999257 (4: 3314, 3334, 7420, 7464)
   * - idle W cycles inside each two-context descriptor's own run of W
       beats, 100 cycles in from each end (aligned rows, merged shifted
       copy, shifted sequence)
     - 0
     - 1, 1, 21
     - 0, 0, 0

On the bench of ``23cbedd`` the trial of the changes printed 1.000000 for
``read_lines_per_cycle`` but 0.999508, not 1.000000, for
``write_lines_per_cycle``, the same at seeds 1 to 10. The span then
reads exactly its bound, one idle W cycle for each piece start, and the
descriptors' own runs have none. We take 3314 and 3334 as the idle cycles of
the shifted copy's two piece starts (first lines at 3295 and 3310). The
steady-state window begins in the cycle after the second piece's first line,
but the missing lines reach W up to 24 cycles later, so both fall inside it.
From 3335 to the window's end at 7374 W has no idle cycle. At each of the two
the trace shows the AW waiting for one retire read: at 3314 bank 0's quarters
0 and 1, held by arrivals in 3308 and 3309, and at 3334 bank 2's grant, held
by the close of the read before it in 3328 and 3329. A+B2 printed 0.999753 (one
idle cycle at 3346), since its second piece's first line comes at 3323, after
the first of the two (3322). Every trial on this bench has an idle W cycle
within 24 cycles after its second piece's first line. On the present RTL it is
3320, while 3580 is a steady-state loss of the refused retire read (see the
run record Workload windows, Causes).

Two lines allocated a cycle
"""""""""""""""""""""""""""

On ``4383f50`` the R stop comes from the allocator, which opens one line a
cycle there. R has no beat in cycles 3293 and 3294 of the span. About 200
cycles earlier the allocator grants one line in every cycle and the ROB
takes each one at once. Context 1 has just started its piece of the merged
shifted copy, and its first four-beat burst needs five accepted lines while
the two contexts take turns at the allocator.
Context 0's four-beat bursts wait in the same way, so only one AR leaves in
ten cycles. At one beat a cycle every line that the allocator opens is read
as soon as it can be, so the allocator never gets ahead of the reads, and a
move to longer bursts stops them.

The allocator now grants up to two contexts a cycle into a queue of four
lines with two ports, port 0 for banks 0 and 2 and port 1 for banks 1 and
3, as the write buffer's drain ports are split (Units and pipeline). A bank
takes at most one allocation a cycle, so its mask RAM still sees one write,
and a context has at most one line accepted a cycle, since the line beside
the head always belongs to another context. Each context's allocation
walker then runs up to its window of 16 lines ahead of its own reads, which
Covered read latency counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Present
     - Trial
   * - R (idle cycles)
     - 0.999630 (2)
     - A: 1.000000 (0), with W 0.956589 (168) and span W 0.963614 (203)
   * - cells after the scan swap
     - 20,329 um2, 60.7%
     - A: 20,462 um2, 60.9% (0.17 points)
   * - a bank's ``pend_room`` through the port's ready into the allocator's
       queue
     - +89.2 ps
     - A'+B2: +70.3 ps placed, +78.7 ps routed
   * - the queue's head and second line into the queue (its closing shift)
     - +101.1 ps
     - A'+B2: +71.4 ps placed, +76.2 ps routed
   * - the queue through a port to a far mask RAM's address
       (``u_rob.g_bank[1].u_bank.u_mask_ram``)
     - +92.8 ps
     - A'+B2: +50.5 ps placed, +13.4 ps routed
   * - the allocator's selection (``sel_row``, ``sel2_row``)
     - +24.4 ps
     - A'+B2: +121.7 ps placed, +73.1 ps routed

A alone took R to 1.000000 but cost W, since allocations come in pairs and
run ahead, and on ``4383f50`` a retire read refused for an allocation costs
a W cycle (see below). The change was therefore made only together with the
next one. The bench shows it fixed when the workload run prints 1.000000
for ``read_lines_per_cycle``, as A'+B2 did. The RTL asserts that the second
grant names another context, that the queue never holds more than four
lines, that a port carries only lines of its own banks, and that no context
has two lines accepted in a cycle.

Retire reads served per RAM
"""""""""""""""""""""""""""

On ``4383f50`` every idle W cycle of the span and of the steady-state window
waits for a line of a released burst whose retire read its bank refused.
There a retire read needs all four data RAMs and the mask RAM in one cycle
without an arrival, a drain or an allocation. On the merged shifted copy (a
shift of 16 halfwords) each line takes two arrivals, one for each half, and
one allocation. A bank that holds lines of both contexts is then busy in six
of every eight cycles, and its two retire reads need exactly the other two.
From cycle 3283 bank 0 refused a read five times in a row, for an arrival,
the two contexts' allocations and two more arrivals, and W stopped for three
cycles. Over the run the delay from a burst's release to its AW spreads from
4 to 18 cycles.

A retire read is now served part by part, each RAM reading its part in any
cycle that leaves it free, and the mask RAM taking a waiting mask part
ahead of the next allocation (Bank scheduling). The grant comes with the
last part and closes the line as before. Allocations run ahead of the reads
with the change above, so the cycle that a mask part may take from them
costs them nothing.

On the shifted copy each data RAM then takes one write and one read for each
line of its bank, and the mask RAM one write and one read. By count, that is
half of each RAM's cycles at one line a cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Present
     - Trial
   * - W, span W (idle cycles), descriptors' own runs
     - 0.999508 (2), 0.994635 (29), 1, 1, 21
     - B: 0.999263 (3), 0.998514 (8), 1, 0, 1. B2: 0.999508 (2), 0.998143
       (10), 0, 0, 1, with R 0.999257 (4)
   * - release-to-AW delay of the write bursts
     - 4 to 18 cycles
     - A+B2 and A'+B2: 4 to 7 cycles, the longest first reached in cycle
       1306
   * - cells after the scan swap
     - 20,329 um2, 60.7%
     - B2: 20,375 um2, 60.8% (0.06 points)
   * - a bank's arrival and drain flags through the grant into retire's
       ``bank_credit``
     - +119.7 ps
     - A'+B2: +29.2 ps placed, +59.3 ps routed
   * - the ROB into retire's read queues (``g_ret_queue``), through the
       release or the grant
     - +48.8 ps
     - A'+B2: +18.7 ps placed, +31.7 ps routed
   * - retire's read queue to a data RAM's enable and address
     - +41.7 ps
     - A'+B2: +77.3 ps placed, +54.5 ps routed
   * - retire's read queue to a bank's ``close_pending``
     - +134.1 ps
     - A'+B2: +120.3 ps placed, +86.7 ps routed

B2 alone lost R cycles, because the mask RAM's rule takes cycles from an
allocator that has none to spare. With A it left the four piece starts as
the only idle W cycles. The bench shows it fixed when the workload run
prints ``write_lines_per_cycle_span`` equal to its bound and lists no idle
cycle in the steady-state windows but those that piece starts owe. On the
bench of ``23cbedd`` ``write_lines_per_cycle`` stayed at 0.999508, as
above. The RTL asserts that no RAM is given two accesses in a cycle, with
the retire parts counted, and that the row of a request does not change
while its parts are read. The 8-cycle merge bound is untouched, since
arrivals and drains never wait for a retire part.

The return stage and the credit loop
""""""""""""""""""""""""""""""""""""

The return stage adds a cycle between a retire read and its line buffer
entry, so a credit comes back a cycle later. Without the stage the present
RTL idles 19 W cycles over the span instead of 29 (trial N, span W
0.996478), and W stays at 0.999508 (idle at 3338 and 3579). On the present
RTL, 10 of the 18 idle W cycles in the shifted sequence wait for a read that
bank 0 could not take in a free cycle for want of a credit, and none in the
steady-state window do. The span's cycles with a read queued and no credit
rise from 1,128 without the stage to 2,332 with it.

We kept the stage and three lines a bank, and made no change of the
credit. With reads served per RAM the retire path keeps ahead of W, and the
stage no longer costs a cycle. A+B2 read the same with and without the
stage (R 1.000000, W 0.999753 with one idle cycle, span W at its bound), and
its span's cycles with a read queued and no credit fall to 258, all in bank
3. Two other fixes were tried:

- C took the present RTL's span W to 0.995371 (25 idle cycles), left W at
  0.999508, and gave nothing on top of A+B2 (A+B2+C read as A+B2). It added a
  path from the write master's ``line_credit`` through the bank's grant back
  into retire, out to the band and back in one cycle (+27.6 ps placed with
  A+B2, against +91.7 ps for that group on the present placement). It also
  drew the ``line_credit`` flops towards the band, where ``axw_wready``
  reached them at -4.2 ps placed (+89.4 ps on the present layout).
- D, on a copy of the RTL of ``4383f50`` with the bench of ``23cbedd``,
  took the span W to 0.996478 (19 idle cycles) and left W at 0.999508, for
  1,003 um2 more (2,180 flops, 62.0% at the start, 1.31 points), and placed
  at +14.4 ps. The earlier figures for a fourth line came from the closure
  pass, before the covered quarters were held in registers. Its third flow
  (100,211 cells) placed at -36.3 ps with 62.0% at the start, and the row of
  the register stage in the table above gave about 1,900 um2, which no
  recorded run measured.

Serving reads per RAM does better than the fourth line because it removes
the cause of the late lines, the refused reads, where the fourth line only
absorbs a part of their delay. It takes the span to its bound where D leaves
19 idle cycles, and in the steady-state window it removes the refused read
at 3580, which D keeps (D idles at 3339 and 3580). Both keep the idle cycles
of the piece starts there. B2 costs 46 um2 where D costs 1,003 um2 of flops
in the east region beside the write port. The bench shows this part fixed
with the one before, by the same figures, with the stage and three lines a
bank in the RTL.

Combined trials
"""""""""""""""

Both combined trials were taken through the flow up to detailed routing. The
eco, finish and sign-off stages were not run on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4383f50``
     - A+B2
     - A'+B2
   * - R (idle cycles)
     - 0.999630 (2)
     - 1.000000 (0)
     - 1.000000 (0)
   * - W (idle cycles)
     - 0.999508 (2)
     - 0.999753 (1)
     - 0.999508 (2)
   * - span W (idle cycles)
     - 0.994635 (29)
     - 0.999257 (4)
     - 0.999257 (4)
   * - standard cells
     - 96,371
     - 97,445
     - 97,575
   * - cells after the scan swap, starting utilization
     - 20,329 um2, 60.7%
     - 20,473 um2, 60.9%
     - 20,478 um2, 60.9% (0.19 points)
   * - worst slack placed, after the clock tree
     - +13.8, +3.0 ps
     - +10.2, +3.4 ps
     - +5.1, +1.3 ps
   * - global route: worst slack, overflowed places
     - -42.8 ps, 36
     - -54.4 ps, 1,050 (4 gcell edges short of tracks)
     - -69.1 ps, 357
   * - detailed route: worst slack, markers
     - +9.2 ps, 0
     - +8.9 ps, 0
     - -9.6 ps, 0

We made A' rather than A for the allocation ports. Each bank then takes one
port without a mux, so each port's lines run to two banks instead of four,
and global route overflows at 357 places with no gcell edge short of tracks.
The worst routed path of A'+B2 runs from bank 2's register of covered
quarters to data RAM 2's write data (-9.6 ps). No change touches it, and the
same group reads +23.3 ps on the present layout and +8.9 ps in A+B2, so it
moved with placement. The far mask RAMs' addresses (+13.4 ps routed) are the
changed paths to watch.

With the bench of ``3fd2e3f`` both passed all twelve bench runs at seeds 1 to
10 in Verilator, reading 1.000 and 0.999 over that bench's window at each
seed, and all twelve in the simulator at its seed 1, and A'+B2 had no idle W
cycle in the descriptors' runs at seeds 1 to 5. With the bench of ``23cbedd``
A'+B2 passed all twelve runs at seeds 1 to 3 in Verilator, and its workload
run printed the figures above at seeds 1 to 10 and in the simulator at its
seed 1. A+B2 printed its figures at seeds 1 to 10 (the workload run alone).
Units and pipeline, Rates, Bank scheduling, Covered read latency and Unit
interfaces describe the changes as made.

Neither was measured:

- a context alone, whose walker opens one line a cycle, so its reads still
  stop once at a move to longer bursts (not a goal of the workload)
- a shifted copy whose split-quarter halves drain apart, which keeps the RAM
  of the split quarter busy in every cycle (see Bank scheduling), so that a
  retire part can still wait there

ID share and short descriptors
""""""""""""""""""""""""""""""

Two limits stated above remain with the changes for full rate made, and they
stay stated limits in this release. A context whose reads stall can take
every AXI ID (Covered read latency, finding H3 in the design review), and
reads fall below one beat a cycle on descriptors shorter than about 16 KB
(Rates, finding H4). We costed a change for each, for a later release, on
copies of the RTL of ``4383f50``, with the bench of ``3fd2e3f`` and runs
added to a copy of it, at NS = 2. Neither change is in the RTL, and in this
costing now and present mean the RTL and release layout of ``4383f50``. The
added runs return reads after a fixed 200 cycles, and take R between the
points at which 15% and 85% of the W beats have gone out, as the workload
run does.

Read issue keeps no count of IDs for each context, and the present ID
pointer (Changes after freeze) does not change that, so a stalled context
still takes every ID. In a run on ``4383f50`` that splits 128 KB of
aligned two-line rows over both contexts and holds every read of context
0's piece, context 0 held 244 IDs after 1,500 cycles and 255 after 2,500.
Context 1 then received two R beats in 250 cycles. With one-line rows
context 0 held all 256.

A share needs a count of IDs for each context in ``rd_issue``. The trial
used these rules:

- A context holds at most ``max(ceil(256 / NS), 64)`` IDs, derived as the
  group cap is: 128 at NS = 2, 86 at NS = 3 and 64 from NS = 4 on.
- The count rises with the registered grant (``sel_valid`` for
  ``sel_ctx``) and falls when the burst's ID is released. A grant still in
  ``sel_valid`` counts, so the cap is exact.
- A context at its cap is not eligible in the AR choice. Bursts in the
  hold queue are counted already, so the head of the queue waits only for
  a free ID, as now.
- ``rd_return`` registers the ``ctx`` field of the tag entry that it reads
  for the beat anyway, with stage 3, and hands it to read issue one cycle
  after ``id_release_valid``.

With the share, context 0 stopped at 128 IDs in the same run and context 1
read its whole piece. All twelve bench runs pass on the trial, and two
contexts at work on one-line rows still read 1.000 (202 bursts
outstanding at the peak, as without the share). The share costs 18 flops
at NS = 2 (two 8-bit counts, the context bit and its valid) and about 70
cells or 11 um2. At NS = 12 read issue grows by 96 flops and 66 um2.

The room flag comes from flops and joins each context's eligibility ahead
of the round robin, which adds one gate to the AR choice:

.. list-table::
   :header-rows: 1

   * - Endpoint in ``rd_issue``
     - Slack now (routed, SS)
     - Read issue alone, synthesis estimate, now and with the share
   * - ``last_winner``
     - +116.2 ps
     - 85.1 and 67.5 ps
   * - ``src_ready``
     - +142.1 ps
     - 128.3 and 112.9 ps
   * - ``u_sel_gate`` enable
     - +178.1 ps
     - 100.1 and 84.8 ps
   * - ``sel_valid``
     - +202.6 ps
     - 155.8 and 140.0 ps

Each count adds an 8-bit adder behind ``sel_ctx``, which drives about 90
loads. The whole-netlist estimate puts that path at -16.4 ps, so a change
for the RTL should raise the count from the context's own ``src_ready``
flop, which holds the same value. The new ``ctx`` register in
``rd_return`` follows the tag RAM select, as the stage 3 registers do
(+13.9 ps now at ``s3_full_hi`` after the range sums, +73.0 ps at
``s3_row_lo``).

The cap binds a context alone, and at NS = 3 and more it also binds two
contexts at work with one-beat bursts (172 IDs at NS = 3 cover L up to 166,
and 128 from NS = 4 on cover 122). The covered latency becomes (present
figures in brackets):

.. list-table::
   :header-rows: 1

   * - NS
     - ID cap
     - Context alone, one-beat bursts, L up to
     - Context alone, two-beat bursts
     - Context alone, four-beat bursts
     - Others with one context stalled, one-beat and two-beat (none now)
   * - 2
     - 128
     - 122 (250)
     - 250 (487)
     - 487 (487)
     - 122 and 250
   * - 3
     - 86
     - 80 (250)
     - 166 (319)
     - 319 (319)
     - 164 and 334
   * - 4 to 12
     - 64
     - 58 (231)
     - 122 (231)
     - 231 (231)
     - 186 and 378

A cap of ``256 - R`` instead takes the same logic with another constant.
At R = 50 a context alone keeps one-beat bursts up to L = 200, and the
others keep 50 IDs, which cover L up to 44, 94 and 194 for bursts of one,
two and four beats.

On the trial the share alone did not keep the other context at full rate
in the stalled run. That run had the earlier ID pointer, which stepped one
ID a cycle past the stalled context's busy IDs, and it was not repeated
with the present pointer.

On short descriptors the present block reads:

.. list-table::
   :header-rows: 1

   * - Back-to-back descriptors, two contexts
     - Pieces each
     - R (beats a cycle)
   * - 4 KB of aligned two-line rows
     - 2
     - 0.451
   * - 8 KB of aligned two-line rows
     - 2
     - 0.762
   * - 16 KB of aligned two-line rows
     - 2
     - 1.000
   * - 4 KB contiguous aligned copies
     - 1
     - 0.583
   * - 8 KB contiguous aligned copies
     - 2
     - 0.790

At 4 KB each context owed two pieces in 7,805 of the 7,902 cycles from the
first R beat to the last, as H4 states. Behind that the descriptor engine
is the next limit. Its setup takes about 110 cycles for a descriptor of two
pieces: 50 in the divide that cuts the outer dimension, 23 in multiplies,
16 to send the two pieces and the rest in single steps. A 4 KB descriptor
has 64 cycles of reads at one beat a cycle. A 4 KB contiguous copy is
always one piece, so the owed pieces do not limit it, and it reads 0.583
for the setup alone.

We tried three changes, alone and together:

- A context owes up to ``OWED`` pieces. The engine keeps an owed count and
  a list of ``OWED`` trackers for each context, and a piece sent in the
  cycle of the oldest piece's last AW takes the place that the shift frees.
  Each context keeps ``OWED - 1`` pending entries, used in turn, which hold
  the retire walker's first line, lines and data lines together with the
  slot, the AXI attributes and the halfword ends. The retire walker takes
  the oldest entry as it takes the pending register now.
- More trackers (``TRACKERS``).
- A split over 1, 2, 4 or 8 contexts divides by a shift in one step
  instead of the 50-cycle divide. The setup of a two-piece descriptor then
  takes about 59 cycles.

.. list-table::
   :header-rows: 1

   * - Trial
     - Owed pieces
     - Trackers
     - Shift
     - 4 KB rows
     - 8 KB rows
     - 4 KB copies
     - 8 KB copies
     - Flops
     - Cell area (um2)
   * - present
     - 2
     - 4
     - no
     - 0.451
     - 0.762
     - 0.583
     - 0.790
     -
     -
   * - A
     - 3
     - 4
     - no
     - 0.599
     - 1.000
     - 0.583
     - 1.000
     - +376
     - +140
   * - C
     - 3
     - 4
     - yes
     - 0.686
     - 1.000
     - 0.695
     - 1.000
     - +376
     - +154
   * - B
     - 4
     - 6
     - yes
     - 0.903
     - 1.000
     - 0.991
     - 1.000
     - +765
     - +333
   * - D
     - 5
     - 8
     - yes
     - 0.982
     - 1.000
     - 1.000
     - 1.000
     - +1,143
     - +500

16 KB rows read 1.000 in every trial, and all twelve bench runs pass on
each, with the workload at 0.999 on R and 0.992 on W as on ``4383f50``.
Trial A is enough for 8 KB. At 4 KB the limits come in turn. Four owed
pieces and six trackers without the shift read 0.56 on rows, C is held by
its four trackers (the engine waited for one in 1,685 cycles of the run),
and in B each context still owes four pieces in about 90% of the cycles of
its reads. A pending entry costs about 160 flops and 59 um2 for each
context, so the owed pieces grow with NS (trial A adds about 810 um2 at
NS = 12, estimate). Two more trackers cost about 47 um2, and the shift
about 15 um2.

Giving a short descriptor a single context was not built as a rule. The
4 KB copies stand in for it, since each is one piece. With the settings of
B they read 0.991 against 0.903 for the two-piece rows, because each
descriptor then owes one piece and sends one piece less.

The changes lengthen these paths:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack now (routed, SS)
     - With the change (synthesis estimate, unit alone)
   * - descriptor engine
     - owed trackers and trackers to the descriptor RAM (record write)
     - +68.0 and +75.9 ps (worst into the RAM +26.4 ps, from ``head``)
     - the RAM inputs lose up to 36 ps at D, since ``t_ctx`` covers every
       owed place and the record chooses among 6 or 8 trackers
   * - descriptor engine
     - ``walk_done`` to ``state``
     - +35.3 ps
     - up to 50 ps less at D
   * - descriptor engine
     - ALU into ``op_a``
     - +13.9 ps
     - 7 to 19 ps less, the shift being one more input
   * - ``stream_ctx``
     - retire walker loads (``rw_addr``, ``rw_data``)
     - +53.2 ps
     - the chosen entry adds a select before the load, up to about 40 ps
   * - ``stream_ctx``
     - ``rw_lines`` to the retire walker's copies and gates
     - +128.9 ps
     - the take moves a pointer only, and the estimate stays within the
       spread of untouched paths
   * - ``retire``
     - from the contexts' ``rw_lines`` and ``rw_data``
     - +43.7 and +84.1 ps
     - unchanged, its inputs stay flops of the contexts

The engine's RAM and ALU paths would need work before B or D could be
taken. A first form of the pending store that moved every entry on a take
put ``rw_load`` on about 320 selects a context and missed by 60 ps in the
estimate, which is why the entries are used in turn.

We found these hazards in the trials:

- A pending entry must carry the slot, the attributes and the halfword
  ends. Taken from the piece constants, as the pending register does now,
  they would belong to a later piece once a context owes three.
- The shift starts every piece about 49 cycles sooner, so the piece at the
  last AW part of the limits run no longer meets its case. At seed 1 the
  run sends no piece in the cycle of its context's last AW with the shift,
  against 2 now and 4 with trial A. The part passes either way and would
  have to be placed again.
- No deadlock was found. Owed pieces retire and trackers free with the B
  responses, whatever the engine does, and a context at its ID cap waits
  only for its own reads. Records still leave in push order, and a fenced
  descriptor still waits until no tracker is held.

In the frozen outline (core 76,585 um2, so a point of starting utilization
is 766 um2) the changes take:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells after the scan swap, units alone (um2)
     - Points
     - Whole netlist at the floorplan (um2)
     - Starting utilization
   * - present netlist
     -
     -
     - 20,329
     - 60.7%
   * - ID share
     - +13
     - 0.02
     - 20,410
     - 60.8%
   * - A
     - +167
     - 0.22
     - 20,514
     - 60.9%
   * - C
     - +182
     - 0.24
     - not run
     -
   * - B
     - +389
     - 0.51
     - 20,831
     - 61.4%
   * - D
     - +583
     - 0.76
     - 20,934
     - 61.5%

Whole-netlist synthesis of these small changes moves untouched units by up
to about 500 cells between runs, so its cell counts (98,593 for the share
and 96,861 for A, against 96,371) do not measure the change, and the unit
figures do. The area moves far less.

The rates, bench results, stall figures, hand-over counts and
whole-netlist figures come from runs on copies of ``3fd2e3f``. The unit
areas come from synthesis of the touched units alone, with the scan swap
added at 0.0729 um2 a flop. The present slacks come from timing the
release layout of ``4383f50``. Every slack given with a change and the
figures at NS = 12 beyond read issue are estimates. No trial was placed
or routed, and none was run at another NS or seed, in the four-state
simulator or through the equivalence and mutant checks.

Protocol models
---------------

The ROB merge pipeline and the AXI ordering are model-checked in Murphi
before their RTL is written (``make model``).

- ``model/rob_pipeline.m`` follows one bank cycle by cycle, with its queue,
  RAMs, write buffer, line state and credits. Contexts run in lockstep, IDs
  interleave one beat at a time, and lines take three contributions or
  come from shifted copies. It contains only the stalls and bypasses stated
  in Merging in the ROB.
- ``model/axi_order.m`` follows the messages of ID reuse, in-order
  retirement, B accounting, fences and the drain after a core reset. A
  message that a state does not expect is an error.

Both check ownership, data, order and deadlock. What they find, and what
their writers had to decide, will be recorded in this section, and each
counterexample becomes a bench test.
