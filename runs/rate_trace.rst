Idle cycles of the rate bench at sizes other than 12
====================================================

The rate bench (``tests/streams``) still reads a few idle R or W cycles at
``NUM_STREAMS`` 2, 3, 9 and 10 on the RTL of ``941a6f8``. We traced every
idle cycle of the span with a cycle print of the pins, the engine, read
issue, the line allocator, each context's walkers, retire, the banks'
retire reads and the write master, added to a local copy of the bench and
not kept. The cases ran at seeds 1 to 3, with L = 900 and, at size 2, with
L = 200.

.. list-table::
   :header-rows: 1

   * - Size
     - Case
     - Seeds
     - Reading
     - Idle cycles
   * - 2
     - ``line_rows``
     - 1 to 3
     - R 0.997449, W 0.997449
     - 11 each
   * - 2
     - ``latency``, L = 200
     - 1 to 3
     - W 0.999768
     - 2
   * - 3
     - ``line_rows``
     - 1 to 3
     - W 0.999535
     - 2
   * - 3
     - ``small``
     - 1 to 3
     - W 0.999535
     - 1
   * - 3
     - ``rows``
     - 2 and 3
     - W 0.999768
     - 1
   * - 9
     - ``small``
     - 1 to 3
     - W 0.999535
     - 1
   * - 10
     - ``small``
     - 1 to 3
     - W 0.999071
     - 2

Every other case at these sizes, and every case at 12, reads 1.000000.

Both contexts restart together
------------------------------

At size 2 on ``line_rows`` all 11 idle R cycles fall at the two changes of
descriptor inside the span (8 and 3), and the idle W cycles are the same
gaps passed on. The engine sends a descriptor's two pieces about 9 cycles
apart, so both contexts run out of bursts within 5 to 10 cycles of each
other, and a context takes 15 cycles from the end of its walk to its next
AR at the pins. At the first change context 0 ended at cycle 2785 and
issued its next AR at 2800. Context 1 ended at 2790 and took its piece at
2795, so read issue had nothing to send from 2793 to 2799. One more idle
cycle follows each gap, because the first context to restart issues its
bursts as its lines are accepted, about 4 cycles behind, and catches up
with them before the other has a burst ready.

A free list that offered a group every cycle (tried in a copy of the
allocator) made it worse (R 13, W 12 idle), so the free list is not the
cause. A mend needs a context to start its next piece while it still
reads the current one, which takes a second set of piece registers (about
330 flops a context, an estimate that was not recounted), or a split that
keeps the two pieces' ends at least 15 cycles apart.

Bank refusals of the retire read
--------------------------------

The other misses come from the write master's beat queue running empty
while the next burst's AW waits for its last line. That line is late
because its bank refused the retire read for one or two cycles. An R beat
that arrives wins its bank, since it has nowhere to wait, and a line
allocation can take the bank's mask RAM. At size 2 with L = 200 the burst
released at 5041 found bank 0 writing whole lines into all four data RAMs
at 5042 and 5043, and its AW went at 5047. Each line took 17 cycles from
its last R beat to its W beat up to that point, 18 after it and 20 by
7141. While R runs at one beat a cycle, W cannot catch up, so each new
worst delay inside the span costs one idle W cycle. At size 10 retire's
poll, which visits one context a cycle, also found seven contexts in a row
with no ready line (2582 to 2588).

Giving the retire read the mask RAM ahead of an allocation would remove
only the allocation's share, and every traced case also had an R beat
that delayed the line on its own. We tried letting the AW go before a
burst's later lines are buffered, counting a line still in the ROB's
output stage (4 flops at size 2). It moved the idle cycles rather than
removing them (size 3 ``line_rows`` 2 to 1, size 2 with L = 200 still 2,
the rest unchanged), as the worst R-to-W delay sets the count. The change
was not kept, and it was not synthesized or timed. It would add a path
from the ROB's output flops in the band to the AW decision at the east
edge.

Finishing one context first
---------------------------

Round-robin read issue shares the reads evenly, so two equal pieces run dry
together. We tried serving first a context whose allocation walker has
finished its piece (at most 16 lines left), the lowest-numbered one where
several qualify. It adds no flop, and its deepest new path is three cells
from the walker's done flop to read issue's last winner. Spacing the
engine's hand-outs by 16 to 32 cycles was tried as well and mended only the
second change of descriptor (11 idle cycles to 7 or 8), because the fabric's
held ``ARREADY`` brings the contexts back into step.

.. list-table::
   :header-rows: 1

   * - Size
     - Case
     - Round-robin (``51572bc``)
     - First-finishing priority
   * - 2
     - ``line_rows``
     - R and W 0.997449 (11 idle)
     - R and W 1.000000
   * - 3
     - ``line_rows``
     - W 0.999535 (2 idle)
     - W 0.999768 (1 idle)
   * - 3
     - ``rows``, seeds 2 and 3
     - W 0.999768 (1 idle)
     - W 1.000000
   * - 4
     - ``line_rows``
     - W 1.000000
     - W 0.999768 (1 idle)
   * - 12
     - ``every_context``
     - W 1.000000
     - W 0.997680 (10 idle)
   * - 12
     - ``small``
     - W 1.000000
     - W 0.998607 (3 idle)

Seeds 1 to 3 at sizes 2, 3, 4, 8 and 12 gave the same readings; the
top-level bench passed its twelve runs with it (simulator, seed 1; the
Verilator build and the reset tests were not run). The priority breaks three
cases that pass now, so it was not kept. The losses at 4 and 12 were not
traced. A priority that applies only while two contexts are at work, or
that rotates among the finishing contexts, is the next thing to try, and
a second set of piece registers the robust one.

The order kept
--------------

The losses at 4 and 12 came from the same serialisation. Where many
contexts finish together (nine between cycles 2606 and 2708 in
``every_context`` at 12), the priority reads their tails one context after
another, so that 170 to 550 cycles later the ready lines sit in only a few
contexts. Retire's poll visits every context with lines left, one a cycle,
and most polls then release nothing (15 releases in 50 polls against 27 in
round-robin order), and bank refusals empty the write master's beat queue.

The order kept (``83e597e``) applies the priority only while at most three
contexts have bursts waiting. At NS = 2 and 3 it always applies and adds no
flop; from 4 up one flop holds the count's verdict. A gate at two contexts
read the same at every size but 3, where three keeps the gains. The
threshold rests on these readings alone.

.. list-table::
   :header-rows: 1

   * - Size
     - Case
     - Round-robin (``51572bc``)
     - Gated priority (``83e597e``)
   * - 2
     - ``line_rows``
     - R and W 0.997449 (11 idle)
     - R and W 1.000000
   * - 3
     - ``line_rows``
     - W 0.999535 (2 idle)
     - W 0.999768 (1 idle)
   * - 3
     - ``rows``, seeds 2 and 3
     - W 0.999768 (1 idle)
     - W 1.000000

Both ran at sizes 2, 3, 4, 5, 6, 8, 9, 10 and 12, seeds 1 to 3, and at
size 2 with ``STREAMS_LATENCY=200``. Every other case reads the same on
both. The top-level bench passes its twelve runs in the simulator (seed 1),
and ``make test-resets`` passes. The new logic reaches only the select in
front of read issue's ``last_winner``, ``sel_ctx`` and ``src_ready``, three
cells deep from the walker's done flop at NS = 2, and the grant logic is
unchanged.

The other misses stay listed in ``signoff/pending``.
