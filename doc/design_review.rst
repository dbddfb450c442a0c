Bowdene-DMA design review
=========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through it in
three classes (ordinary operation, limits, errors and mode changes, and the
budgets) and reported only faults that they could show. Each finding was
checked against the plan and the kit files, and the plan was changed as
stated. No requirement was eased. Rows P1 to P4 are cases that were worked
while the specification was written, and the specification covers each.

The 8-cycle merge bound is asserted in the RTL, so every bench run checks
it. A test or run that is not yet written or has not yet been run is marked
pending.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - O1. ``UNPACK`` padding deadlocks and leaks old data
     - ``UNPACK`` of 37 tokens, D = 80 BF16, padded to 40. Lines 93 to 99
       hold only padding, never become ready and stop the context's
       in-order retirement. Line 92 holds 32 B of data, and its padding
       quarters still hold the previous occupant's data.
     - serious
     - Lines that hold only padding take no ROB line and go out as zero
       beats. The retire walker forces the padding halfwords of mixed lines
       to zero.
     - ``+test=unpack`` (D = 64 and 80, padded length above the sequence
       length)
   * - O2. The mask RAM on the merge path breaks the 8-cycle bound
     - D = 72 BF16 gives lines of three contributions, and a line of ``c``
       contributions needed ``2c - 2`` mask accesses. With two contexts
       whose R beats interleave one by one, one bank's mask RAM needed 12
       accesses in 10 slots.
     - serious
     - Completion is a count of expected contributions per line, in flops,
       set by the allocation walker. The mask RAM holds the halfword-valid
       mask, written at allocation and read only at retirement.
     - ``make model`` (``model/rob_pipeline.m``, three-contribution lines,
       interleaved IDs). ``+test=rows`` (D = 72), with the
       bound asserted in the RTL.
   * - O3. Shifted rows cannot run W at one line a cycle
     - D = 80 BF16 rows start 32 B into a source line. The rest of that
       line belongs to a row visited elsewhere in the walk, so it is
       fetched twice and W is at most 0.83. The plan had claimed full rate
       for any row of 64 B or more.
     - serious
     - Full rate is claimed only where every fetched byte is written. The
       specification states the other rates and their formula.
     - ``+test=workload``. ``+test=rows`` (D = 72 and 80 rates).
   * - O4. Fixed ROB rings per context do not cover the read latency
     - At ``NUM_STREAMS`` = 8 two active contexts had 256 lines for about
       266 cycles of turnaround (0.96 lines a cycle), and 0.63 at 12, while
       the idle rings went unused.
     - moderate
     - Lines are shared and handed out in groups of four from a free list,
       with a cap per context. The specification derives the covered
       latency, the block's own loop included.
     - ``+test=workload`` (fixed 200-cycle latency). ``+test=rows``
       (B = 1).
   * - O5. The tag entry did not fit in 64 bits
     - Two 32-bit halfword masks and the other fields came to 86 bits.
     - moderate
     - First and last halfword positions of 5 bits each. The entry uses 39
       bits.
     - ``+test=rows``, which uses both positions.
   * - L1. A core reset alone with live fabrics corrupts data and AXI
       framing
     - ``rst_core_n`` with 200 reads and 30 write bursts outstanding, and
       two of four W beats of burst 30 sent. After the reset ID 0 is
       reused and a stale R beat merges into the new descriptor's lines,
       the fabric takes the first new W beats as the end of burst 30, and
       old B responses complete the new descriptor.
     - serious
     - The AXI port layers keep their counts through a core reset alone
       and clear them only when both resets are asserted. They drop the R
       and B still owed, end the open W burst with all strobes low, and
       hold new AR and AW until the drain is done.
     - ``+test=core_reset`` (live slaves, mid-traffic, drain).
       ``make model`` (``model/axi_order.m``).
   * - L2. Contexts in lockstep send back-to-back read-modify-writes to one
       data RAM
     - At ``NUM_STREAMS`` = 8 the quarter rotation ``(q + r) mod 4`` gave
       every context the same split RAM. Eight contexts returning in
       lockstep needed eight read-modify-writes in a row on one RAM, and
       the fifth was written 10 cycles after capture.
     - serious
     - Context ``c`` starts its lines in bank ``c mod 4``. Partial quarters
       merge into a shared write buffer at arrival, so no merge waits for a
       RAM, and RREADY comes from credits on the buffer's free entries (see
       P1 and S1). The quarter rotation of the first fix was dropped once
       the buffer made it unnecessary.
     - ``make model`` (``model/rob_pipeline.m``, every context in
       lockstep). ``+test=lockstep``.
   * - L3. A register reset alone loses completion records
     - Records R1 to R3 wait unread and R4 is crossing when ``rst_reg_n``
       asserts. All four are gone after the reset, and software waiting on
       them hangs.
     - moderate
     - The core keeps every record and the queued count until software
       pops the record. ``cpl_waiting`` is a level, so the register side
       sees the waiting records again once it leaves reset.
     - ``+test=reg_reset`` (register reset while a record crosses and
       others wait).
   * - L4. The reserved-track keep-out ignored wide-wire spacing
     - A 0.16 um M6 strap centred between two reserved tracks passed a
       keep-out of 0.048 um, yet left 0.032 um to a chip wire where the
       kit needs 0.072 um.
     - moderate
     - The keep-out is 0.048 um for minimum-width shapes and 0.088 um for
       wider ones, so no wider shape fits between reserved tracks. M6 and
       M7 carry supply only as minimum-width straps and via landings.
     - Manufacturability check, seen to fail on a 0.16 um strap between
       reserved tracks (``tests/run_checks.sh``); 0 violations on the routed
       layouts of ``a37db34`` and ``23a8a4c`` (runs, First full pass).
   * - B1. Static IR drop does not close as planned
     - The block draws about 3.4 W/mm2. The kit's measured example drops
       1.3 to 2.7% at 1.6 W/mm2 with bumps 50 um apart, which scales to 2.8
       to 5.8% here, and the reserved tracks narrow the M6 and M7 straps.
       The default feed along whole M9 straps hides the drop.
     - serious
     - Sign-off feeds each rail at the chip's bumps over the block (40 um
       checkerboard, 16 um pads on the M9 straps), judged at SS, with a
       dense M8 and M9 mesh and minimum-width supply on M6 and M7. The
       specification estimates 4.8 mV (7.3 mV where the logic is densest)
       against 18.9 mV.
     - Early grid analysis at placement (0.9% and 1.0% with uniform
       logic power). ``signoff`` ir at SS with the bump sources, pending.
   * - B2. The SRAM read budget was overstated and the retire path had no
       margin
     - After the 10% derate a RAM read leaves about 350 ps, not 450. The
       retire path from the farthest south-row RAM to the east region came
       to about 300 ps.
     - moderate
     - Retire data is registered in each bank before it crosses the band,
       and the south row is mirrored about x so that its read outputs face
       the band.
     - Placed timing report at the trial netlist (runs, First placements);
       the RAM-to-retire paths were not among the worst. Sign-off slack
       passes at every corner and mode on the routed layout of ``a37db34``
       (runs, First full pass), with the RAM views typical-only.
   * - B3. The mask RAMs do not fit in the band
     - They are 42 um tall and the band was about 35 um. At the band's
       ends they would close its mouth on M1 to M4.
     - moderate
     - They stand at the ends of the rows against the north and south
       edges, beside their banks' end macros, clear of the band's mouths.
     - Floorplan check script (macro places). The global-route congestion
       map shows overflow in the band itself, not at its mouths.
   * - B4. The ROB's cell budget was a third of its flops and logic
     - The merge pipeline alone needs about 8,900 flops, so the ROB could
       not be 10,000 cells.
     - moderate
     - The unit table is recounted, and ``NUM_STREAMS`` is set from the
       first synthesis. With the 6-bit line state the specification now
       plans 36,000 cells for the ROB.
     - The first synthesis's cell count per unit (runs, First synthesis):
       170,000 cells, cut to 87,000 at NUM_STREAMS 2.
   * - P1. The 8-cycle bound and full rate on shifted copies
     - A contiguous copy shifted by 4 halfwords, with interleaved IDs. The
       beats captured in cycles 0 to 4 each complete a different line of
       one bank, with all five split quarters in one data RAM, which is 10
       accesses in 9 slots. RREADY is a port flop, and credits that
       guarantee the bound hold R to 0.8.
     - serious
     - A merge write that cannot take its RAM slot goes into a small write
       buffer per data RAM (or per bank), from which later merge and retire
       reads take the data. The credits fall only when the free entries
       just cover the beats already accepted.
     - ``make model`` (``model/rob_pipeline.m`` with the write buffer,
       shifted copy, interleaved IDs). ``+test=lockstep``.
       ``+test=workload`` (R at one beat a cycle on shifted copies).
   * - P2. A core reset alone withdraws an offered request or miscounts
     - A core reset while an AR is offered and not accepted and a W burst
       is half sent. Resetting the port layer drops VALID before its
       handshake, and counts kept at internal issue miss a request still in
       the port slice.
     - serious
     - The AXI port layers stay out of a core reset alone. They hold
       offered VALIDs, count only handshakes at the pins, keep each unsent
       W burst's length, and drain after.
     - ``+test=core_reset``. ``make model`` (``model/axi_order.m``).
   * - P3. A 3-bit contribution count wraps
     - ``CONVERT`` from B S H D to B H S D with D = 4 BF16, H = 64 and
       S = 64 gives 8 contributions a line, which a 3-bit count loads as
       zero, so the line looks ready at allocation. D = 1 gives 32.
     - serious
     - The count is held in 6 bits (1 to 32).
     - ``+test=rows`` (D = 1 to 8, straddling rows); the ROB unit bench
       (32 contributions a line).
   * - P4. A register request cut off by a reset
     - A ``PUSH`` answered before the core takes it can be lost to a core
       reset that follows. A ``PUSH`` or ``POP`` cut off by a register
       reset gets no answer, and software cannot tell whether it took
       effect.
     - moderate
     - ``PUSH`` and ``POP`` are acknowledged only after the core confirms,
       and answered with ``reg_err`` when a core reset intervenes. After a
       register reset software resolves the outcome from ``QUEUED`` and the
       sequence numbers in ``CPL``.
     - ``+test=core_reset`` (request cut off by the core reset).
       ``+test=reg_reset`` (access cut off by the register reset).

Lesser points left to the design:

- A walk that runs past 2^48 is rejected by the descriptor checks.
- Each clock gate's enable includes its domain's reset, and every RAM
  enable is held off in shift mode.
- Padding counts signal pins only, because the rule names flops and clock
  gates separately.
- The ID allocator waits a cycle when the tag RAM that is not being read
  has no free ID. The first contribution of a line is decided at the bank
  queue, not at its write.
- Hold buffers on some 2,800 SRAM inputs (up to about 14,000 cells) come in
  the flow and are counted apart from the synthesized size.
- Synthesis mapped for delay can exceed the 28% SLVT limit, so SLVT is used
  only by repair, with the share measured.

Review of the specification
---------------------------

A separate reviewer, given only the requirements and this specification,
worked concrete cases through it. Each fault found is listed here with
what was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 8 26 16

   * - Id
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A write-buffer entry outlives a newer direct write
     - Shifted copy by 4 halfwords; C1 loses its slot to another line's
       read and goes to the buffer, C2 then writes the same quarter
       directly, and the older entry drains over it or is taken by the
       retire read.
     - serious
     - An address has at most one entry, and a merge write to an address
       with an entry updates the entry and never the RAM (plan, Merge bound
       and full rate).
     - ``+test=lockstep`` with interleaved IDs on shifted copies;
       ``model/rob_pipeline.m``.
   * - S2
     - A register reset during a PUSH round trip mixes old and cleared
       descriptor bits
     - ``rst_reg_n`` falls just after the PUSH flag reaches the core; the
       staging registers clear before the core samples them.
     - serious
     - The crossing carries a held copy of the request that is loaded only
       when a request starts and is never reset, so the core samples stable
       bits whatever the staging registers do.
     - Register-port unit bench (resets aimed at each phase of a round
       trip).
   * - S3
     - Partly overlapping resets reset the AXI port layer
     - ``rst_reg_n`` low 0 to 40 ns, ``rst_core_n`` 30 to 70 ns; the AND of
       the synchronized resets resets the port layer for about 12 ns while
       the fabric is live.
     - serious
     - Overlaps of 32 ns or more count as together and overlaps of 26 ns or less as two separate resets; the port layer's combined reset waits for 40 ``clk_core`` cycles of overlap (interface, Resets).
     - ``+test=core_reset`` with overlaps of 1, 10, 26 and 33 ns.
   * - S4
     - The write-buffer depth is missing from the budgets
     - About five accepted beats can still claim an entry before their bank
       is known, so each buffer needs at least five free entries to keep
       credits up.
     - moderate
     - The depth and its flops are taken from the first synthesis of the
       ROB into the unit table (plan, Merge bound and full rate).
     - First synthesis per-unit count; ``+test=workload`` R rate.
   * - S5
     - FLUSHED has no source after a register reset
     - Push 5, register reset, core reset: the register side has lost its
       count.
     - moderate
     - The register port keeps its mirror of the queued count through a
       register reset, and only a core reset clears it. An internal
       ``QUEUED`` read after the register reset corrects the mirror for an
       access that the reset cut off. A core reset that falls after the
       second ``clk_reg`` edge after ``rst_reg_n`` rises is counted. The
       one window left is a ``PUSH`` or ``POP`` cut off by the register
       reset followed by a core reset before the ninth edge (interface,
       Resets).
     - Register-port unit bench (reload); ``+test=reg_reset``.
       ``tests/flushed`` (``make test-resets``): core resets 20 to 60 ns
       after a 32 ns register reset, with two to six descriptors queued.
       With the mirror cleared by the register reset it read ``FLUSHED``
       as 0 from 20.0 to 29.1 ns.
   * - S6
     - The cycle in which a reset ends is not stated
     - A request sent one cycle after ``rst_reg_n`` rises is dropped, and
       the requester hangs.
     - moderate
     - The interface states the edge from which requests are served and
       that core-side registers answer ``reg_err`` until ``STATUS`` bit 0
       reads 0.
     - ``+test=reg_reset`` and ``+test=core_reset`` (access in the first
       cycle after each reset).
   * - S7
     - The oldest record is undefined when descriptors complete out of
       order
     - A long CONVERT is followed by an invalid descriptor that completes
       first.
     - moderate
     - The oldest record is that of the earliest-pushed descriptor not yet
       popped; ``CPL``, ``POP``, ``STATUS`` bit 1 and ``reg_irq`` act on it
       only once it has completed.
     - ``+test=errors``.
   * - S8
     - A PUSH cut off by a core reset may have used a sequence number
     - The core assigns number 5 and is reset before the answer crosses;
       the next push returns 6.
     - moderate
     - The interface says that such a push may have used a number and that
       ``FLUSHED`` counts only acknowledged pushes.
     - ``+test=core_reset`` (accepts either answer for a first-cycle push;
       the sweep of the reset over the round trip is pending).

Review of the hand-over and the group cap
-----------------------------------------

Two changes after freeze altered the architecture: the hand-over of a
context to its next piece once its walkers are through, and a group cap
per context derived from ``NUM_STREAMS``. A fresh reviewer, given only the
requirements and the specification, worked cases through both and
reported the faults below. The specification was changed as stated. The
RTL already followed the fixed rule in H1 and H2, so only the text changed
there.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 8 26 16

   * - Id
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - H1
     - A new piece and the last AW of the only owed piece in one cycle
     - Context 0 owes only piece P1 of D1 and is free. In cycle t the
       engine sends it P2 of D2 while the write master reports P1's last
       AW. The flags' set and clear rules meet, and one reading drops D2's
       tracker, so D2 completes before its data is written, or hangs.
     - serious
     - Contexts and trackers states the cycle: owed stays set, full stays
       clear, and D2's tracker goes into the first place. The descriptor
       engine asserts that a context that owes a piece holds a valid
       tracker, in both places.
     - ``limits``, its piece at the last AW part (``+test=piece_at_last_aw``):
       the AWREADY delay steps across the emit cycle, a probe counted 3 or
       4 hits at seeds 1 to 3, and the part fails with the same-cycle rule
       broken. The assertion runs in every bench run.
   * - H2
     - The take of a pending piece read as a one-cycle event
     - A piece that arrives in the cycle of the last release, or after
       it, would wait in the pending register for ever.
     - moderate
     - The retire walker takes the pending piece in every cycle in which
       the pending register is valid and no line is left to release.
     - Every run that hands a context over while it retires (second
       pieces on an owing context: 25 in ``core_reset``, 21 in
       ``reorder``, 15 in ``reg_reset``, 6 in ``workload``).
   * - H3
     - A context whose reads stall takes every AXI ID
     - NS = 2, two-beat bursts, L = 200, context 0's reads do not return.
       Its cap of 128 groups (512 lines) lets it take all 256 IDs in about
       2,500 cycles, and context 1 then issues no AR.
     - moderate
     - None in the RTL. IDs are not capped per context; the specification
       (Covered read latency) states the limit and that nothing deadlocks,
       since the others go on when the reads return. With four-beat
       bursts the cap leaves the other context 128 IDs.
     - None; a stated limit.
   * - H4
     - The third piece still waits for retirement
     - NS = 2, L = 200. A context owes at most two pieces, so its third
       waits about L + 20 cycles for the first one's last AW. Reads run at
       0.45 a cycle on 4 KB descriptors and 0.74 on 8 KB.
     - moderate
     - Rates states the sizes for which reads keep one beat a cycle
       (about 16 KB and more at two contexts) and the rates below.
     - ``workload`` (its descriptors are above that size).
   * - H5
     - The write side's line buffer is given two sizes
     - The unit table counts two bursts (4,608 flops), the RTL and the text
       three lines a bank (6,912 flops), and the group rings add 2,048.
     - minor
     - The unit table gives three lines a bank and the rings, about 9,000
       flops on that row.
     - Synthesis reports (``synth_units.txt``).

Cases worked without a fault, each with the run that covers it:

- A fence meeting a context that still owes writes, for the retiring
  piece and the next: the tracker is held until every B response, and a
  fenced descriptor issues no AR before that (``queue``, ``orders``).
- A core reset in the middle of a hand-over: every piece, owed or pending,
  is dropped from one stage of the reset tree, and nothing stale reaches a
  new descriptor (``core_reset``, ``reset_sweep``).
- An invalid descriptor while contexts hand over: it sends no piece,
  changes no flag, and its record leaves in push order (``errors``).
- A full ID pool at a hand-over: ``walk_done`` waits for the last burst to
  be taken, and IDs come back with their R beats (``limits``).
- Two owed pieces and a third piece for the same context: full holds the
  third back until the older piece's last AW (``workload``, ``reorder``).
- The group list across pieces: a burst spans at most two groups, and the
  second head move comes before the retire walker polls again
  (``unpack``, ``rows``).
- The cap's figures (128, 86 and 64 groups at NS = 2, 3 and 12, 57 groups
  needed at L = 200, 128 left by a stalled context at NS = 2 and 192 from
  NS = 4) recompute from the rules, and no deadlock arises with every
  context near its cap and the free list empty, at NS = 2 and 12
  (``limits`` drives both contexts to 92 groups each).

Review of the full-rate plan
----------------------------

The specification plans three changes to reach the workload goals (Planned
for full rate, under Changes after freeze): two lines allocated a cycle over
two ports, retire reads served per RAM with a rule for the mask RAM, and the
return stage kept with its credit loop unchanged. A fresh reviewer, given
only the requirements and the specification, worked four cases through the
plan by hand (a merge and a retire on one bank in one cycle at full rate, a
stalled context beside one at full rate, a core reset in mid-merge, and a
credit returned in the cycle in which a line retires), together with cases
of its own on the two allocation ports. The trial figures were quoted from
the plan and not repeated. The faults it could show are below, each with
the test or run that the RTL change will use to show it fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 8 26 16

   * - Id
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - The steady-state window let in the W cycle that a piece start
       costs
     - On the planned RTL's trial the workload's two piece starts put
       their first lines on W at 3295 and 3310. The window began at 3311,
       but each start needs one R beat beyond its lines, and the trial lost
       W cycles at 3314 and 3334, inside the window (0.999508). A block
       that loses nothing of its own could not reach 1.0.
     - moderate
     - Rates now keeps every window 38 cycles from each W beat of a start
       line, a settling time derived from what the write side holds, and
       takes W over all such windows together. Because the write side's
       delay varies from line to line, a piece start's cycle can still
       show later (56 cycles after its start line in the trial's
       ``UNPACK``), so the testbench also counts the cycles that piece
       starts owe at the ports: each owes one from 38 cycles before its
       start line, each idle W cycle pays the oldest one owed, and owed
       cycles leave the windows.
     - ``workload``: ``write_lines_per_cycle`` must print 1.000000 on the
       changed RTL. The trial of the planned changes prints 1.000000 on
       the present bench, with its one idle cycle in a window owed.
   * - F2
     - A grant behind a held close is not specified
     - Bank 2 grants line X of row 10 in cycle g, and arrivals write back
       rows 12 and 14 on the even-row bus in g + 1 and g + 2, so X's close
       is held until g + 3. Line Y of row 20 has its last part read in
       g + 1. The plan puts Y's grant in g + 1, while the trial's trace
       shows a grant waiting for the close ahead of it. Whether a line of
       row 21, on the odd-row bus, waits as well is not stated.
     - minor
     - The RTL change states in Bank scheduling how many closes a bank
       holds (one a bank or one a bus), that a grant waits while the close
       that it needs cannot be taken, and whether its last part is read in
       the grant cycle or read earlier and held.
     - An RTL assertion that a grant never meets a close it cannot take,
       and a ROB unit case (``tests/rob``) with the cycles above, once
       with Y on the even-row bus and once on the odd-row bus, checking
       each grant cycle against the stated rule and that rows 10 and 20
       (or 21) read back closed.
   * - F3
     - Nothing bounds a retire part that waits behind split-quarter
       drains
     - A copy shifted by 4 halfwords splits quarter 0 of every line. With
       four IDs interleaved beat by beat, the two halves of a line reach
       bank 0 four cycles apart, the second opens an entry of its own and
       drains with a read-modify-write, and data RAM 0 is asked for four
       accesses in every four cycles. The retire part comes last and has
       no bound, and the bank grants in order, so every later line of the
       bank and its AW wait behind it.
     - minor
     - The RTL change gives a retire part an age limit: a part that has
       waited four cycles claims its RAM a cycle ahead, as an arrival
       does, so no drain is taken into that RAM's write register and no
       read-modify-write is chosen for it in that cycle. Arrivals keep
       first place, so the 8-cycle bound is untouched, and a drain held
       back only lowers the buffer's free count, which the credit counts
       already. Rates then states the rate for this return order.
     - An RTL assertion that no retire part waits longer than the limit,
       which every bench run checks (``lockstep`` interleaves IDs beat by
       beat, ``reorder`` returns shifted copies out of order), and a ROB
       unit case (``tests/rob``) of the shifted copy above at four
       interleaved IDs that prints the rate.
   * - F4
     - A context's accept events are counted as two a cycle
     - The queue sends a second line beside its head only when it belongs
       to another context, so a context has at most one line accepted in
       a cycle. The plan said that a context counts up to two.
     - minor
     - The plan now says one accept event a context a cycle.
     - An RTL assertion in the allocator that no context has two lines
       accepted in one cycle.

The RTL change with the two allocation ports and retire reads served per
RAM closed the three findings that needed it:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Fix in the RTL
     - Test and what it printed
   * - F2
     - Bank scheduling states the rule: a bank holds one close, a grant
       waits while that close cannot be written, whichever bus the new
       row is on, and parts read earlier are held until the grant.
       ``rob_bank`` asserts that a grant never meets a close it cannot
       write.
     - ``tests/rob`` cases ``close_behind_even`` (Y in row 20) and
       ``close_behind_odd`` (row 21): X granted in g, write-backs of rows
       12 and 14 in g + 1 and g + 2, Y's last part read in g + 1 and Y
       granted in g + 3 against the rule's g + 3, rows 10 and 20 (or 21)
       closed, in Verilator and in the simulator. With the close term taken
       out of the grant, the assertion fires, and without the assertion
       the case reports Y granted in g + 1.
   * - F3
     - A data part that has waited four cycles claims its RAM for the next
       cycle (no drain taken into it, no read-modify-write chosen for it).
       ``rob_bank`` asserts in every run that from the fifth cycle a part
       loses its RAM only to an arrival and that a mask part never waits
       two cycles in a row. Rates states the rate of the return order.
     - ``tests/rob`` case ``shift4_four_ids``: 0.889 read beats a cycle
       and a longest part wait of 4 cycles (10 without the limit, same
       rate). The bench's ``lockstep`` and ``reorder`` runs pass with the
       assertion. On the RTL without the limit the same assertion fails
       in 15 of the 23 unit cases.
   * - F4
     - ``line_alloc`` asserts that no context has two lines accepted in one
       cycle, beside the second grant naming another context, the queue
       holding at most four lines and each port carrying only its own
       banks (``rob``).
     - Every bench run and every ``tests/rob`` case checks the assertions
       (all twelve bench runs pass at seeds 1 to 10 on the changed RTL).

Cases worked without a fault:

- A merge and a retire on one bank with a shift of 4 and beats in order:
  each RAM serves the arrival, the drain write, the drain read and the
  retire part in that order, and a drain is taken only when the next
  cycle's arrival leaves its RAM free, so no RAM sees two accesses.
- The merged shifted copy (a shift of 16) gives each line two full-quarter
  arrivals and no buffer entry, and each RAM then serves one write and one
  read a line, half of its cycles at one line a cycle.
- The 8-cycle bound: arrivals write full quarters in cycle 4 and partial
  quarters go into the buffer, and neither waits for a retire part.
- A part never reads a quarter that is still to be written, since a line is
  ready only when its count is zero and the buffer holds none of it.
- A row is not allocated again while a part of its old line is unread,
  since its group returns only after the grant of every used line, and the
  grant comes with the last part.
- Retirement stays in order in each bank, since a part of the next read
  lands no earlier than the edge that takes the current line into the
  return stage.
- The mask RAM sees one access a cycle, and a mask part waits at most one
  cycle for an allocation.
- W beats never wait once a burst has started, since the AW still goes out
  only when every line of the burst is in the line buffer.
- A credit returned in the cycle in which a line retires: the count shows
  the return no earlier than the next cycle, the next request takes the
  credit and keeps it until its grant, and a line in the output registers
  or the return stage always has its entry.
- Two contexts whose next lines fall on one port lose one allocation cycle
  and go on, and a group opened while the other port's line is accepted is
  safe, since only one grant a cycle may take a group.
- The group reserve beside a stalled context holds at NS = 2 and 12, with
  the lines that the walkers run ahead and partly used groups counted.
- AXI IDs beside a stalled context behave as Covered read latency states,
  and the changes do not alter that limit (H3). The share that would end
  it is costed in the plan.
- The covered read latency still holds with 14 more lines a context (about
  473 cycles for a context alone at NS = 2, 217 from NS = 4 on).
- A core reset in mid-merge clears the new state (the allocation queue,
  the part flags and the mask part's hold) with the rest of the core, and
  retire and the write master restart their credit counts together.
- Completion records stay in push order, since the changes touch neither
  trackers nor records.
