Workload windows
================

This record covers the workload run after its W figure moved to the
steady-state windows of the specification (Rates), in two steps: first to
the longest window free of start lines, then to every such window kept a
settling time away from them. We ran it on the RTL of release 1.0
(``4383f50``, unchanged since), in Verilator at seed 1 unless a line says
otherwise. The rates are now exact ratios with six decimals, so every idle
cycle shows.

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

The traces below (Causes) then showed two faults of that window. It began
right after the piece start of line 2048, whose extra read reaches W later,
through the lines that the write side holds. Its idle cycle 3320 lies four
cycles after that line, and every scratch copy of the RTL that we ran idles
within 24 cycles after it, including the planned one that loses no cycle of
its own there. And it showed none of the credit loop of the return stage,
which costs W only in the ``UNPACK``. We changed the rule again:

- The windows keep 38 cycles from every W beat of a start line, on both
  sides. Rates derives this settling time from what the write side holds:
  up to two cycles of waiting for a retire poll, up to 33 lines ahead of a
  line in the write master, and up to three beats from the extra read to
  the start line's last beat.
- W is taken over all windows together, which must add up to 3,000
  cycles. The ``UNPACK``'s two pieces now give a second window beside the
  shifted copy's, which holds both the refused retire reads and the credit
  loop on this RTL.

No descriptor changed, so the run length and time stay as above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (shifted copy of 2,048 lines)
     - Longest window
     - Windows with settling time
   * - R over the 15% to 85% span
     - 0.999497 (2 idle of 3,974)
     - 0.999630 (2 idle of 5,405)
     - 0.999630 (2 idle of 5,405)
   * - W over the 15% to 85% span
     - 0.992199 (31 idle of 3,974)
     - 0.994635 (29 idle of 5,405)
     - 0.994635 (29 idle of 5,405)
   * - bound on W over the span
     - 0.998987 (four piece starts, 3,943 lines)
     - 0.999257 (four piece starts, 5,376 lines)
     - 0.999257 (four piece starts, 5,376 lines)
   * - W over the steady-state windows
     - none of 3,000 cycles (2,019 at most)
     - 0.999508 (2 idle of 4,065)
     - 0.995109 (24 idle of 4,907)

The first column comes from the longest-window bench on the old workload
(a scratch copy, below). The old bench printed it as 0.999 and 0.992. The
windows of the last column are cycles 3,355 to 7,343 in the shifted copy
(3,989 cycles, idle at 3580) and 7,459 to 8,376 in the ``UNPACK`` (918
cycles, 23 idle). W reads 0.999749 in the first and 0.974946 in the second.

Seeds 2 and 3 give the same figures. At seed 2 every cycle number is 22
lower, and seed 3 matches seed 1. With the longest window the whole
Verilator bench passed at seeds 1, 2 and 3, in 33.2, 34.7 and 34.1 s, and
with the settling time in 31.8, 34.3 and 34.2 s (the workload run 1.9 s
at each, and 1.8 to 2.2 s in an earlier round of 32.7 to 36.2 s). The simulator's workload run at seed 1 gives the same figures
and cycle numbers as Verilator with both rules.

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

The longest window started in the cycle after the second piece's first
line and ended in the cycle before the first piece's last line, so both of
its ends were start lines. The two piece starts of the ``UNPACK`` (lines 0
and 512, at cycles 7401 and 7420) lie inside the span, with those of the
shifted copy, and its other two start lines lie beyond it. With the
settling time the log shows::

   workload: chain 4: lines 0 to 511 of descriptor 2 (shifted sequence, tag 0x18, seq 2), cycles 7401 to 8415
   workload: chain 5: lines 512 to 1023 of descriptor 2 (shifted sequence, tag 0x18, seq 2), cycles 7420 to 8463
   workload: steady window cycles 3355 to 7343, inside chains 2 (cycles 3301 to 7382) and 3 (3316 to 7400)
   workload: W idle cycles in it: 3580
   workload: steady window cycles 7459 to 8376, inside chains 4 (cycles 7401 to 8415) and 5 (7420 to 8463)
   workload: W idle cycles in it: 7466-7467 7555 7563 7610-7611 7667 7675 7706-7707 7810-7811 7850-7851 7931 7947 7994-7995 8051 8059 8090-8091 8317

Each window begins 39 cycles after a piece start (3316, 7420) and ends 39
cycles before a piece's last line (7382, 8415).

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

The checks changed by the settling time were made to fail in the same way,
from a copy of the bench with the settling time and the joined windows:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the shifted copy of 2,048 lines (the workload before the first
       change)
     - fails: the windows have 2,866 cycles together (3,355 to 5,297 and
       5,406 to 6,328, idle at 3580 and 22 cycles in the second)
   * - aligned rows only (the BF16 and FP32 rows)
     - fails: no move from two-beat to four-beat bursts, no piece start,
       no steady-state window

The same copy with the present workload passed with the figures above.

Causes
------

We traced the run at seed 1 with a monitor that is bound into the bench's
top in a scratch build and reads the block's internals by hierarchical name
once a core cycle. It is not part of the project. Cycle numbers are those of
the bench's prints, and W at the pins trails the write master by a cycle
(the write port's register slice).

Windows with the settling time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each idle W cycle of the windows was judged in two steps:

- From the ports, we count the lines in flight: R beats less W beats less
  the extra read of each piece start (the first R beat of its first line's
  first source line). An R gap or an extra read lowers the count, and the
  W idle cycle that it causes brings it back. A W idle cycle that raises
  the count above every value of the 200 cycles before it lost a line that
  the block already had.
- Inside the block, the write master's next AW waited for a line of one
  bank. Its retire read is followed from the oldest read queued ahead of it
  in that bank up to its grant. A cycle of that wait in which the bank was
  free, with a read queued and all three of its line buffer entries taken,
  is the credit loop. Without one, the reads were refused for the bank's
  arrivals and allocations.

Every idle cycle of both windows raised the count, so none comes from a
piece start or an R gap:

.. list-table::
   :header-rows: 1

   * - Idle cycles
     - Late line: bank, read released (queue from), granted
     - Cause
   * - 3580
     - 1, 3569 (3565), 3576
     - refused retire read
   * - 7466-7467
     - 0, 7453 (7446), 7463
     - refused retire read
   * - 7555
     - 0, 7539 (7536), 7551
     - refused retire read
   * - 7563
     - 0, 7546 (7539), 7559
     - refused retire read
   * - 7610-7611
     - 0, 7597 (7590), 7607
     - refused retire read
   * - 7667
     - 0, 7650 (7647), 7663
     - credit loop: bank free without a credit in 7656
   * - 7675
     - 0, 7656 (7650), 7671
     - credit loop: bank free without a credit in 7656
   * - 7706-7707
     - 0, 7693 (7686), 7703
     - refused retire read
   * - 7810-7811
     - 0, 7794 (7786), 7807
     - credit loop: bank free without a credit in 7800
   * - 7850-7851
     - 0, 7837 (7830), 7847
     - refused retire read
   * - 7931
     - 0, 7914 (7911), 7927
     - credit loop: bank free without a credit in 7920
   * - 7947
     - 0, 7930 (7923), 7943
     - refused retire read
   * - 7994-7995
     - 0, 7981 (7974), 7991
     - refused retire read
   * - 8051
     - 0, 8034 (8031), 8047
     - credit loop: bank free without a credit in 8040
   * - 8059
     - 0, 8040 (8034), 8055
     - credit loop: bank free without a credit in 8040
   * - 8090-8091
     - 0, 8077 (8070), 8087
     - refused retire read
   * - 8317
     - 1, 8304 (8293), 8313
     - refused retire read

That is 17 idle cycles from refused retire reads and 7 from the credit loop.
The shifted copy's window holds only 3580. In the ``UNPACK`` bank 0 takes
three arrivals in a row, two allocations and one more arrival in every
eight cycles, so its queue of retire reads grows and W falls behind R by a
line at each idle cycle (the count rises from 30 to 53 over the window). The
credit loop costs W where a free cycle of bank 0 (7656, 7800, 7920, 8040)
found its three entries taken, and the next free cycle came only after the
six busy ones.

By the same count the span's R gap and two piece starts ahead of the first
window (four lines) were paid by 3290 and 3298-3300, and 3291-3292 and 3320
raised it. That reads 3320 as a loss of the block rather than the piece
start's, against the release delays below. Both readings leave it outside
the windows.

Longest window and span
~~~~~~~~~~~~~~~~~~~~~~~

Inside the block every idle W cycle of the longest window and the span
looks the same: two cycles before it, the next burst's AW was held because
one of its lines was neither buffered nor arriving (``lines_soon`` low),
and that line's retire read had not yet been granted by its bank. The table
gives what held the read back and what lay behind it.

.. list-table::
   :header-rows: 1

   * - Window
     - Idle cycles
     - At the ports
     - Cause
   * - longest window W
     - 3320
     - last W of a burst at 3319, next AW at 3320, its first W at 3321;
       four cycles after the second piece's first line
     - The piece start of line 2048, after the R stop at 3293-3294. The
       AW of lines 16 to 18 waited for bank 2's line, whose read was
       refused for two allocations and two arrivals (3312-3315), but the
       bursts released from 3305 to 3310 all reached W 11 cycles after
       their release, so the retire path lost no ground here. Not a
       steady-state loss.
   * - longest window W
     - 3580
     - last W of a burst at 3579, next AW at 3580, its first W at 3581
     - Refused retire read. The AW of lines 2179 to 2181 waited for bank
       1's line. Bank 1 is busy with arrivals and allocations in six of
       every eight cycles, and granted the read seven cycles after its
       release (3569 to 3576), with one read ahead of it. A steady-state
       loss.
   * - span R
     - 3293-3294
     - the move from two-beat to four-beat bursts
     - Line allocator. One AR (3087) left in the ten cycles 3084 to 3093,
       while context 1's first four-beat burst waited for five accepted
       lines and context 0's next one for eight, with one line granted a
       cycle to the two contexts in turn.
   * - span W
     - 3070
     - in the aligned rows
     - Refused retire read: bank 0 refused it for an arrival with an
       allocation (3064) and an allocation (3065).
   * - span W
     - 3290-3292, 3298-3300
     - the end of the aligned rows, before the shifted copy's first W at
       3301
     - Move to the shifted copy. Bank 0 takes the shifted copy's
       half-line arrivals and both contexts' allocations, and refused the
       aligned rows' last read (3283-3287) and then the read of line 0 of
       the shifted copy (3290-3295), which had two reads ahead of it.
   * - span W
     - 3320, 3580
     - as in the longest window
     - as in the longest window
   * - span W
     - 7383-7384
     - the end of the shifted copy
     - End of context 0's piece. No burst was released in 7368-7371,
       since context 0's last line waited for its second half (the
       single-beat read of source line 2048 at 7363) and context 1's next
       line was not ready either. Bank 2 then refused the next burst's
       read for six cycles (7374-7379).
   * - span W
     - 7408-7411, 7432-7435
     - the start of the ``UNPACK`` (W of its lines 0 and 512 at 7401 and
       7420)
     - Credit loop and refused reads. Bank 0 was free with reads queued
       but all three of its line buffer entries taken (7399-7400 and
       7424), and then refused the reads for three arrivals, two
       allocations and one more arrival.
   * - span W
     - 7667, 7675
     - in the ``UNPACK``
     - As above, with one free cycle of bank 0 lost to the credit (7656)
       ahead of both reads.
   * - span W
     - 7466-7467, 7555, 7563, 7610-7611, 7706-7707
     - in the ``UNPACK``
     - Refused retire reads. Bank 0 is busy in six of every eight cycles
       (three arrivals in a row, two allocations, one arrival) and grants
       its reads in pairs in the other two, so a read with two ahead of it
       waits a whole round. A credit was missing only in cycles in which
       the bank was busy anyway.

The longest window therefore showed one loss of its own, the refused
retire read at 3580. 3320 belonged to the piece start rather than to the
steady state. Every scratch copy of the RTL that we ran on this bench has an
idle W cycle within 24 cycles after its second piece's first line. That
includes the copy with the changes of the specification (Planned for full
rate), which loses no W cycle over the span beyond its four piece starts and
idles at 3314, four cycles after its line 2048 at 3310.

The longest window showed nothing of the credit loop of the return stage.
In neither of its idle cycles did the late read, or a read ahead of it, wait
for a credit while its bank was free. The window had 227 cycles in which a bank
was free with a read queued and no credit (188 of them in bank 3), but none
of them delayed W. A scratch copy without the stage reads the same 0.999508
(idle at 3338 and 3579), and so does one with a fourth line a bank (3339 and
3580). The credit loop costs W cycles only in the span's ``UNPACK``, in the
10 cycles of 7408-7411, 7432-7435, 7667 and 7675.

The bound counts one idle cycle for each of the span's four piece starts.
The trace shows 3320 as the second one's. We could not tell the other three
from the refused reads around them.

Trace excerpts
--------------

The fields are sampled once a core cycle. A field name that ends in a digit
belongs to that bank or context, and ``need`` holds one bit a bank in
hexadecimal.

.. list-table::
   :header-rows: 1

   * - Field
     - Signal
   * - ``AR``, ``W``
     - AR and W handshakes at the pins
   * - ``grant``
     - the line allocator's grant (``u_line_alloc.grant``)
   * - ``accepted``, ``needed``, ``ready``
     - a context's ``accepted``, ``lines_needed`` and ``lines_ready``
       (``g_ctx[c].u_ctx``)
   * - ``soon``, ``need``
     - the write master's ``lines_soon`` and ``aw_need`` for the next AW
   * - ``avail``, ``arriving``
     - the write master's buffered lines not yet claimed by an AW
       (``avail``), and lines leaving the return stage (``ret_valid_q``)
   * - ``queued``, ``credit``, ``returned``
     - retire's read queue fill (``g_ret_queue[b].fill``), its
       ``bank_credit``, and the write master's ``line_credit``
   * - ``offered``, ``granted``
     - the bank's ``ret_valid`` and ``ret_grant``
   * - ``arrival``, ``alloc``
     - a full-quarter arrival in the bank (``arr_full`` not zero), and
       the bank's ``alloc_take``

R stop at the line allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Context 1 had just taken its piece of the shifted copy. The allocator
granted a line in every cycle, to the two contexts in turn from 3085, so
context 1's first four-beat burst was ready only at 3089 and context 0's
next one at 3092. Each AR leaves five cycles after its burst is ready (3087,
3094, 3097), and the R beats follow about 200 cycles later: those of 3087 at
3289 to 3292 and those of 3094 from 3295.

::

   cycle   AR grant accepted0 needed0 ready0 accepted1 needed1 ready1
    3082    0     1         8       7      1         0       4      0
    3083    1     1         8      11      0         1       4      0
    3084    0     1         4       7      0         2       4      0
    3085    0     1         4       7      0         3       4      0
    3086    0     1         5       7      0         3       4      0
    3087    1     1         5       7      0         4       4      0
    3088    0     1         6       7      0         4       4      0
    3089    0     1         6       7      0         5       4      1
    3090    0     1         7       7      0         5       7      0
    3091    0     1         7       7      0         6       7      0
    3092    0     1         8       7      1         6       7      0
    3093    0     1         8      11      0         7       7      0
    3094    1     1         5       7      0         7       7      0

Refused retire read
~~~~~~~~~~~~~~~~~~~

Bank 1 holds lines of both contexts, and each line takes two arrivals (its
halves) and one allocation. Its two retire reads in every eight cycles
therefore take exactly its free cycles (3568, 3571, 3576, 3579). The read
for line 2180, released at 3569 behind one other, was granted at 3576. The
line left the return stage at 3579 and the AW went in that cycle, one cycle
late for a W at 3580.

::

   cycle    W soon avail1 arriving1 queued1 credit1 offered1 granted1 arrival1 alloc1
    3566    1    0      1         0       2       2        1        0        0      1
    3567    1    1      1         0       2       2        1        0        0      1
    3568    1    1      0         0       2       2        1        1        0      0
    3569    1    0      0         0       1       1        1        0        1      0
    3570    1    0      0         0       2       1        1        0        1      0
    3571    1    1      0         1       2       2        1        1        0      0
    3572    1    0      0         0       1       1        1        0        1      0
    3573    1    0      0         0       1       1        1        0        1      0
    3574    1    1      0         1       1       2        1        0        0      1
    3575    1    1      0         0       2       2        1        0        0      1
    3576    1    0      0         0       2       2        1        1        0      0
    3577    1    0      0         0       1       1        1        0        1      0
    3578    1    0      0         0       1       1        1        0        1      0
    3579    1    1      0         1       1       2        1        1        0      0
    3580    0    1      0         0       0       1        0        0        1      0
    3581    1    0      0         0       0       1        0        0        1      0

The same shape, with other banks and reasons, makes up every W idle cycle of
the span from 3070 to 3300 and from 7383 on.

Credit loop
~~~~~~~~~~~

In the ``UNPACK`` bank 0 granted two reads at 7392 and 7393, which took the
last free ones of its three line buffer entries. In 7399 and 7400 it was
free with two reads queued and no credit, and the entry that came back at
7400 was of no use until 7407, since arrivals and allocations filled 7401 to
7406. The AW that needed bank 0's line waited from 7406 until the line
arrived at 7410. An entry is taken at the grant and counted free again two
cycles after the write master sends its beat, and the return stage adds a
cycle between the two.

::

   cycle    W soon queued0 credit0 returned0 offered0 granted0 arrival0 alloc0
    7392    1    0       2       1         1        1        1        0      0
    7393    1    0       2       1         0        1        1        0      0
    7394    1    0       1       0         0        0        0        1      0
    7395    1    1       1       0         0        0        0        1      0
    7396    1    1       2       0         1        0        0        0      1
    7397    1    1       2       1         0        1        0        0      1
    7398    1    0       2       1         0        1        1        0      0
    7399    1    0       2       0         0        0        0        0      0
    7400    1    0       2       0         1        0        0        0      0
    7401    1    1       2       1         1        1        0        1      0
    7402    1    0       2       2         0        1        0        1      0
    7403    1    0       2       2         0        1        0        1      0
    7404    1    0       2       2         0        1        0        0      1
    7405    1    0       2       2         1        1        0        0      1
    7406    1    0       2       3         0        1        0        1      0
    7407    1    0       2       3         0        1        1        0      0
    7408    0    0       2       2         0        1        1        0      0
    7409    0    0       1       1         0        1        0        1      0
    7410    0    1       1       1         0        1        0        1      0
    7411    0    1       1       1         0        1        0        1      0

The same happens inside the ``UNPACK``'s window. Bank 0 granted reads at
7791 and 7792 and had none of its entries left in 7793 to 7795, which were
busy anyway. In 7800, its one free cycle of that round, two reads were
queued and the entry returned in 7801 was not yet counted. The next free
cycles were 7807 and 7808, after three arrivals, two allocations and one
arrival, and the read granted at 7807 brought the line that the AW had been
waiting for since 7808 (W idle at 7810 and 7811).

::

   cycle    W soon queued0 credit0 returned0 offered0 granted0 arrival0 alloc0
    7790    1    0       3       0         1        0        0        1      0
    7791    1    0       3       1         1        1        1        0      0
    7792    1    0       2       1         0        1        1        0      0
    7793    1    0       1       0         0        0        0        1      0
    7794    1    1       1       0         0        0        0        1      0
    7795    1    0       2       0         1        0        0        1      0
    7796    1    0       2       1         0        1        0        0      1
    7797    1    1       2       1         0        1        0        0      1
    7798    1    0       3       1         0        1        0        1      0
    7799    1    0       3       1         0        1        1        0      0
    7800    1    0       2       0         0        0        0        0      0
    7801    1    0       2       0         1        0        0        1      0
    7802    1    1       2       1         0        1        0        1      0
    7803    1    0       2       1         0        1        0        1      0
    7804    1    0       3       1         0        1        0        0      1
    7805    1    0       3       1         1        1        0        0      1
    7806    1    0       3       2         0        1        0        1      0
    7807    1    0       3       2         0        1        1        0      0
    7808    1    0       2       1         0        1        1        0      0
    7809    1    0       1       0         1        0        0        1      0
    7810    0    1       1       1         0        1        0        1      0
    7811    0    1       2       1         0        1        0        1      0

Piece start
~~~~~~~~~~~

Context 1's piece begins with source line 2048, which context 0 also reads
for its own last line, so context 1's first R beat (3295) completes no line
by itself. It comes right after the R stop::

   3292 R 0xa5c3000523c0 id 164 resp 0 last 1
   3295 R 0xa5c300072000 id 166 resp 0 last 0
   3296 R 0xa5c300072040 id 166 resp 0 last 0

Retire then found context 1's first lines ready one to three at a time and
released them as they came. The four bursts released from 3305 to 3310 all
reached W 11 cycles after their release, so the idle cycle comes from the
lines missing on the R side and not from a retire read falling further
behind:

.. list-table::
   :header-rows: 1

   * - Release
     - Lines
     - AW at the pins
     - First W
   * - 3305
     - 2
     - 3315
     - 3316 (line 2048)
   * - 3307
     - 1
     - 3316
     - 3318
   * - 3308
     - 1
     - 3317
     - 3319
   * - 3310
     - 3
     - 3320
     - 3321 (line 16)

At 3580 the same measure moves from 11 cycles (release 3568, W at 3579) to
12 (release 3569, W at 3581).

Move between descriptors
~~~~~~~~~~~~~~~~~~~~~~~~

From 3282 the shifted copy's first lines reach the ROB while the aligned
rows' last lines retire. Bank 0 takes each shifted line in two arrivals and
takes both contexts' allocations. The aligned rows' last burst with a bank 0
line waited until its line arrived at 3291, and the one-line burst of the
shifted copy's line 0 until 3299.

::

   cycle    W soon need queued0 offered0 granted0 arrival0 alloc0
    3282    1    0    e       0        0        0        1      0
    3283    1    0    e       1        1        0        1      0
    3284    1    0    e       1        1        0        0      1
    3285    1    1    e       1        1        0        0      1
    3286    1    0    7       2        1        0        1      0
    3287    1    0    7       3        1        0        1      0
    3288    1    0    7       3        1        1        0      0
    3289    1    0    7       2        1        1        0      0
    3290    0    0    7       1        1        0        1      0
    3291    0    1    7       1        1        0        1      0
    3292    0    1    9       1        1        0        0      1
    3293    1    0    1       2        1        0        0      1
    3294    1    0    1       2        1        0        1      0
    3295    1    0    1       2        1        0        1      0
    3296    1    0    1       3        1        1        0      0
    3297    1    0    1       2        1        1        0      0
    3298    0    0    1       1        1        1        0      0
    3299    0    1    1       1        0        0        0      0
    3300    0    1    e       1        0        0        0      1

Planned RTL (trial)
-------------------

As a check that the settling time leaves 1.0 within reach, we ran the
workload on a scratch copy of the RTL with the changes planned for full
rate (two lines allocated a cycle, retire reads served per RAM), with this
bench. It is a trial and nothing of it is landed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seeds 1 and 3
     - Seed 2
   * - R over the span
     - 1.000000 (0 idle of 5,380)
     - 1.000000 (0 idle of 5,380)
   * - W over the span, and its bound
     - 0.999257 (idle at 3314, 3334, 7420, 7464), bound 0.999257
     - 0.999257 (idle at 3292, 3312, 7398, 7442), bound 0.999257
   * - W over the steady-state windows
     - 0.999796 (idle at 7464, 1 of 4,904)
     - 0.999796 (idle at 7442, 1 of 4,904)

The shifted copy's window (3349 to 7336 at seed 1) has no idle cycle, so the
settling time keeps out 3314 and 3334, which follow its piece start at 3310
by 4 and 24 cycles. The ``UNPACK``'s window (7447 to 8362) holds 7464. By
the count above all four idle cycles of the span are the piece starts' lost
cycles, and 7464 is the second one of the ``UNPACK``, 56 cycles after its
start line at 7408: the count fell at both extra reads, and 7420 and 7464
brought it back. The burst after 7464 took 7 cycles from its release to its
AW, the longest that this RTL shows (4 to 7), since its bank 2 read waited
behind an older read and for a mask allocation, arrivals and a held close,
and W had no line in hand to cover it. With an ``UNPACK`` of 2,048 lines (a
scratch workload) the same cycle came at 7509, 101 cycles after its start
line, and it was the only idle cycle of that ``UNPACK``'s window. The settling
time therefore does not keep every piece start out of the windows on this
RTL, and W stayed below 1.0 there by one cycle.

Full-rate RTL
-------------

The changes for full rate are now in the RTL: two lines allocated a cycle
and retire reads served per RAM (``7aa2076``), then the age limit of a
waiting retire part (``2216ed5``). On ``2216ed5`` the workload run of the
locked bench prints, at every seed from 1 to 10 in Verilator and at seed 1
in the simulator:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seeds 1, 3, 5, 7, 9 and the simulator
     - Seeds 2, 4, 6, 8, 10
   * - ``read_lines_per_cycle`` (idle cycles)
     - 1.000000 (0 of 5,380)
     - 1.000000 (0 of 5,380)
   * - ``write_lines_per_cycle`` (idle, owed)
     - 1.000000 (1 of 4,904 at 7464, owed)
     - 1.000000 (1 of 4,904 at 7442, owed)
   * - ``write_lines_per_cycle_span``, its bound
     - 0.999257 (idle at 3314, 3334, 7420, 7464), 0.999257
     - 0.999257 (idle at 3292, 3312, 7398, 7442), 0.999257
   * - windows
     - 3349 to 7336 and 7447 to 8362
     - 3327 to 7314 and 7425 to 8340

These are the trial's cycles above: the shifted copy's window has no idle
cycle, and the only idle cycle in a window pays the ``UNPACK``'s second
piece start, so the count of owed cycles takes it out. The four idle cycles
of the span are the four piece starts' own, and R has none. The age limit
changes none of these figures (the RTL of ``7aa2076`` printed the same at
seeds 1 to 10).

Owed cycles
-----------

The bench now also counts the cycles that piece starts owe (specification,
Rates). A piece start owes W one cycle from 38 cycles before the W beat of
its start line, each idle W cycle pays the oldest one still owed, and the
owed idle cycles leave the windows. On the present RTL the four piece starts
are paid at 3290 and 3291 (the end of the aligned rows) and at 7383 and
7384 (the end of the shifted copy), before the windows, so no window cycle
is owed and W still reads 0.995109, with 3320 and 3580 charged to the
block. On the planned RTL (trial) they are paid at 3314, 3334, 7420 and
7464, and 7464 leaves the ``UNPACK``'s window:

.. list-table::
   :header-rows: 1

   * - RTL, seed 1
     - R over the span
     - W over the windows (idle, owed)
     - Twelve runs
   * - present (``4383f50``)
     - 0.999630
     - 0.995109 (24, 0)
     - pass, 34.7 s
   * - planned changes (trial)
     - 1.000000
     - 1.000000 (1, 1)
     - pass, 37.1 s (two builds ran beside it)

A scratch copy of the bench that owes 200 cycles more than any run can pay
fails with "piece starts never cost W a cycle", which is the check that
the count closes at the end of the run.

Recorded run
------------

The figures were recorded by ``signoff run signoff/bowdene_dma.toml
--only design,bench,mutants,coverage,goals,placement,gatesim -j 6
--record`` on a clean checkout of ``e02736a`` (this bench with the count of
owed cycles, the release RTL and layout). The placement check is in the
list because it measures the die area, whose goal the goals check judges
with the other two. An earlier attempt without it ended in an error on that
goal::

   PASS  design       14 of 14 items passed, 113 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 930 s
         note: survivor 13 (all): rtl/cdc_handshake.v:92: '~dst_outstanding' stuck at 1
   OPEN  goals        1 of 3 items passed, 0 s
         fail bench_read_lines_per_cycle: 0.99963 (at least 1)
         fail bench_write_lines_per_cycle: 0.99511 (at least 1)
   SIGNOFF PARTIAL bowdene_dma (not signed off): 6 passed; open: goals

The mutant check caught 29 of 30 over all logic and 20 of 20 in control
logic (28 and 19 at release). The count in ROB row 151 and ``ret_valid_q``
in the write master's ``lines_soon`` are caught by the ``rows`` run, and the
one survivor is the guard that ``make formal`` proves redundant. Coverage
stays at 99.797% of lines and 99.421% of branches, and gate-level
simulation passes every run on the synthesized and final netlists.

The sign-off timed the twelve runs at 39.1 s in that run, with CI's flow on
the same machine at eight threads. It took 41 s in CI's own check on the
same commit, 42 s in a recording of the bench before the count of owed
cycles, and 50 s in a run of the design and bench checks alone at four
threads on an otherwise quiet machine, each time with the note that over
40 s makes gate-level simulation and mutants slow. So the runs are over the
sign-off's 40 s in three of four measurements, which is a miss of this
bench. ``make bench-verilator`` takes 33.7 to 34.7 s on a quiet machine.
Run one at a time from the sign-off's build, the ``limits`` run takes 13.5
to 16.6 s against 7.0 s for the release bench's, and the piece at the last
AW alone takes 7.1 s for its 45 pairs (39,535 core cycles), held lines 5.5
s and deep ROB 2.1 s.

Not checked
-----------

- The piece starts' share of the span's idle cycles other than 3320.
- A settling time that keeps the piece starts out where the write side's
  delay varies, as on the planned RTL. The lost cycle waits there for the
  next line with the longest delay, which no fixed time bounds.
- The traces at seeds 2 and 3 give the same causes, with every cycle 22
  lower at seed 2. The workload run read the same figures at seeds 1 to 10
  with the longest window, but only seeds 1 to 3 were run with the settling
  time.
- The bound of 0.999257 rests on the latency from R to W being no shorter
  at the span's end than at its start, which the bench does not measure.
- Only the workload run was run in the simulator, not the whole bench.
