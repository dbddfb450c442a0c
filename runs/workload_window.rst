Workload windows
================

This record covers the workload run after its W figure moved to the
steady-state window of the specification (Rates). We ran it on the RTL of
release 1.0 (``4383f50``, unchanged since), in Verilator at seed 1 unless a
line says otherwise. The rates are now exact ratios with six decimals, so
every idle cycle shows.

Bench changes
-------------

The W figure used to come from the span between the points at which 15%
and 85% of the W beats had gone out. That span holds four piece starts of
shifted copies, which bound W below 1.0 there whatever the RTL does. The R
figure keeps that span. W now comes from the longest window that holds no
W beat of a start line and lies inside two chains of W lines that both
write merged lines, and it must last 3,000 cycles (the rules are in the
specification, Rates, and in the testbench notes).

The shifted copy of 2,048 lines split into two pieces that ran together
for only about 2,000 cycles, so no such window existed. We doubled it to
4,096 lines (B = 4 instead of 2), which gives two pieces of 2,048 lines.
The other three descriptors and their order are unchanged. The run now
takes 9,524 core cycles instead of 7,429, and 1.7 to 2.4 s instead of 1.5
to 1.7 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (shifted copy of 2,048 lines)
     - Now
   * - R over the 15% to 85% span
     - 0.999497 (2 idle of 3,974)
     - 0.999630 (2 idle of 5,405)
   * - W over the 15% to 85% span
     - 0.992199 (31 idle of 3,974)
     - 0.994635 (29 idle of 5,405)
   * - bound on W over the span
     - 0.998987 (four piece starts, 3,943 lines)
     - 0.999257 (four piece starts, 5,376 lines)
   * - W over the steady-state window
     - none of 3,000 cycles (2,019 at most)
     - 0.999508 (2 idle of 4,065)

The first column comes from the new bench on the old workload (a scratch
copy, below). The old bench printed it as 0.999 and 0.992.

Seeds 2 and 3 give the same figures. At seed 2 every cycle number is 22
lower, and seed 3 matches seed 1. The whole Verilator bench passed at
seeds 1, 2 and 3, in 33.2, 34.7 and 34.1 s. The simulator's workload run at seed 1
gives the same figures and cycle numbers as Verilator.

The engine cut the shifted copy into lines 0 to 2,047 and 2,048 to 4,095,
and the log shows the window and its ends::

   workload: chain 2: lines 0 to 2047 of descriptor 1 (merged shifted copy, tag 0x78, seq 1), cycles 3301 to 7382
   workload: chain 3: lines 2048 to 4095 of descriptor 1 (merged shifted copy, tag 0x78, seq 1), cycles 3316 to 7400
   workload: start line 0 of descriptor 1 (merged shifted copy, tag 0x78, seq 1) at cycle 3301, a piece start
   workload: start line 2048 of descriptor 1 (merged shifted copy, tag 0x78, seq 1) at cycle 3316, a piece start
   workload: start line 2047 of descriptor 1 (merged shifted copy, tag 0x78, seq 1) at cycle 7382
   workload: start line 4095 of descriptor 1 (merged shifted copy, tag 0x78, seq 1) at cycle 7400
   workload: span cycles 2398 to 7802 (W beats 1152 to 6527 of 7680)
   workload: steady window cycles 3317 to 7381, inside chains 2 (cycles 3301 to 7382) and 3 (3316 to 7400)

The window starts in the cycle after the second piece's first line and
ends in the cycle before the first piece's last line, so both of its ends
are start lines. The two piece starts of the ``UNPACK`` (lines 0 and 512,
at cycles 7401 and 7420) lie inside the span, with those of the shifted
copy, and its other two start lines lie beyond it.

The span still holds the move from two-beat to four-beat bursts (aligned
rows to the shifted copy) and the piece starts, and R keeps one beat a
cycle through both, apart from the two cycles of the move that Rates
explains.

Checks on bad input
-------------------

Each new check was made to fail once from a scratch copy of the bench in
the build folder, selected by a plusarg that only the copy has:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the workload before this change (shifted copy of 2,048 lines)
     - fails: the longest window has 2,019 cycles (3,317 to 5,335)
   * - aligned rows only (three descriptors)
     - fails: no move from two-beat to four-beat bursts, no piece start,
       no steady-state window
   * - shifted copies pushed before the aligned rows
     - fails: no move from two-beat to four-beat bursts. Its span reads
       1.000000 on R, and its steady-state window (1,277 to 5,346) reads
       0.998771 on W, idle at 1279-1280, 1285-1286 and 1383.
   * - the long shifted copy as one piece, pushed while one context is
       free
     - fails: no steady-state window (its only chain of merged lines runs
       alone)
   * - the R beats of one source line of the shifted copy dropped from
       the record
     - fails: a W line takes data from a source line never read
   * - one W line dropped from the record
     - fails: 7,680 W beats with 7,679 lines

The unchanged copy passed with the figures above. Note that four of the
five idle W cycles in the reordered window lie within ten cycles of the
second piece's first line (1,276), as 3320 does in the real run (3316).

Causes
------

The causes below are still to be traced from internal signals. The port
column gives only what the fabrics saw.

.. list-table::
   :header-rows: 1

   * - Window
     - Idle cycles
     - At the ports
     - Cause
   * - steady-state W
     - 3320
     - last W of a burst at 3319, next AW at 3320, its first W at 3321;
       four cycles after the second piece's first line
     -
   * - steady-state W
     - 3580
     - last W of a burst at 3579, next AW at 3580, its first W at 3581
     -
   * - span R
     - 3293-3294
     - the move from two-beat to four-beat bursts
     -
   * - span W
     - 3070, 3290-3292, 3298-3300
     - the aligned rows and their end, before the shifted copy's first W
       at 3301
     -
   * - span W
     - 3320, 3580
     - as in the steady-state window
     -
   * - span W
     - 7383-7384, 7408-7411, 7432-7435, 7466-7467, 7555, 7563, 7610-7611,
       7667, 7675, 7706-7707
     - the end of the shifted copy and the start of the ``UNPACK``
       (W of its lines 0 and 512 at 7401 and 7420)
     -

Not checked
-----------

- The causes above, which need internal traces.
- The bound of 0.999257 rests on the latency from R to W being no shorter
  at the span's end than at its start, which the bench does not measure.
- Only the workload run was run in the simulator, not the whole bench.
