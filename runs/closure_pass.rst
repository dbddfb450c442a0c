Closure pass
============

This record covers the RTL changes after the second full pass (the
hand-over between pieces, the group cap and the paths that they lengthened),
the flows that took them to a routed layout on the frozen outline, and the
whole sign-off run on that layout. Every flow ran with the layout tool pinned at 4
threads, and slack is at SS in functional mode unless a row says otherwise.

Hand-over at placement
----------------------

The hand-over RTL placed at -59.6 ps where main placed at +6.2 ps. Before
placement repair its worst endpoints were on the write side, reached from
the core reset synchronizer across the die (-405 ps to ``w_offer``, -232 ps
to the write master's counters), and after repair three paths were left::

   g_ctx[0].u_ctx.burst_shift[2] -> burst_line[2]          -59.6 ps  (14 levels)
   u_rd_return.g_bank[3].row_hot[1] -> bank upd_read[0]    -39.5 ps  (~100 loads)
   u_wbuf.g_port[1].choice_bank_q[1] -> choice_row_q[7]     -32.4 ps

The source walker now works out the line step past a row's end when the
row loads (+59.2 ps at that endpoint). The ROB paths were shortened without
a change of cycle: the decoded row is held four times, the write buffer's
entry checks take their own copies, each bank has its own write register,
and the free count and room form one sum per count change. A lockstep
scratch bench of the old and new ROB on the 20 unit cases showed no
difference at the outputs. A registered copy of the core reset for the
write side was not made, because the specification forces the port
layers' handshakes low straight from the synchronizer.

Netlists on the frozen outline
------------------------------

The die now comes from fixed figures (355.840 x 222.464 um), and the
netlist with the hand-over, the group cap (and the retire rings sized to
it) and the ROB changes fills 59.5% of it at the start. Each run below
changed what the one before showed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place
     - Global route
     - Overflow
     - Routed
     - After eco
   * - 1
     - the RTL above
     - +11.2
     - -65.9
     - 54
     - 1 short on M6, extraction refused
     - not reached
   * - 2
     - register stage from the banks to the line buffer
     - -1.5
     - -46.7
     - 72
     - -17.1, 0 markers
     - -17.1
   * - 3
     - mask bits on a gate of their own, four lines a bank
     - -36.3 (62.0% at the start)
     - stopped
     -
     -
     -
   * - 5
     - mask gate, three lines a bank
     - -1.3
     - -62.2
     - 323
     - -4.0, 0 markers
     - +5.0, hold +9.1
   * - 6
     - covered quarters registered per RAM
     - +13.8
     - -42.8
     - 36
     - +9.2, 0 markers
     - +9.2, hold +8.7

Run 1's worst path ran from bank 0's output register in the band to the
write master's line buffer at the east edge, about 240 um with its launch
clock 82 ps late::

   u_rob.g_bank[0].u_bank.g_out[0].data_n[62] -> u_wr_master.g_entry[2].line_r[62]
   clock 373.9 ps at launch, 291.4 ps at capture, wire 490 ps, -65.9 ps

A register stage now takes the retired lines on their way. Its cost is a
cycle in the line buffer's credit loop, which took the workload's W rate
from 0.996 to 0.992. Four lines a bank brought it back to 0.995 on the RTL
of run 3, but run 3's netlist filled 62.0% of the outline at the start and
placed at -36.3 ps, so it was not kept. That netlist did not yet hold the
covered quarters in registers, which came with run 6. The specification's
row for the stage also gave the fourth line about 1,900 um2 of cells, and
no run of this pass measured that figure. The fourth line was costed again
later, on a copy of the RTL of ``4383f50`` with the bench of ``23cbedd``,
at 1,003 um2 more and +14.4 ps placed (specification, Changes for full
rate).

Run 2 then missed on a mask bit placed with data RAM 2's quarter,
387 ps of wire from its mask RAM, so the mask and ``failed`` bits got a
gate of their own. Run 5 missed on the AND of ``arr_valid`` and the
covered quarters, which fans out to every RAM's address and data selects,
launched 86 ps late. That AND is now a register per RAM on the free clock,
which has the same value in every cycle.

Run 6 is the layout of this record. Its synthesis gives 96,394 cells.

Workload rates
--------------

The goal is 1.0 lines a cycle on R and W over the workload's window, which
runs from the 15% to the 85% point of its W beats. Four attempts were
made, each judged in the workload run at the fixed 200-cycle latency:

.. list-table::
   :header-rows: 1

   * - Attempt
     - R idle / W idle in the window
     - R / W printed
   * - main before this pass (context free only at its last AW)
     -
     - 0.931 / 0.930
   * - hand-over: context free once its walkers are through
     - 4 / 13
     - 0.999 / 0.997
   * - ``walk_done`` from the context's flops, counted free in its cycle
     - 2 / 15
     - 0.999 / 0.996
   * - next piece started before the burst queue drains, or the row
       walkers started from the piece bus (not kept)
     - fewer R, 16 W
     - R a little better, W worse
   * - only full four-line bursts released (not kept)
     - 13 W
     - no gain
   * - with the register stage before the line buffer (kept for timing)
     - 2 / 31
     - 0.999 / 0.992

The idle counts of the other rows were taken over the window of the bench
of their time, which held 3,958 cycles for the ``walk_done`` row. Those of
the register stage come from the run record Workload windows (the first
column of its figures), where a scratch copy of the bench took the same
span of the same workload on the RTL of ``4383f50``: 2 idle R and 31 idle
W cycles of 3,974 (0.999497 and 0.992199). This record first gave 18 idle
W cycles there, which no recorded run gives for this window. The
specification's row for ``walk_done`` gives 18 as W's idle cycles over the
whole run, before the stage.

The two R cycles come from the line allocator, which opens one line a
cycle: when reads move from two-beat to four-beat bursts each burst waits
for more accepted lines, and the allocator has no spare cycle. Every idle W
cycle in the window had its burst released but a line not yet in the line
buffer, because the ROB had refused the retire read while its banks merged.
The window also holds four starts of shifted-copy pieces, whose 3,943 W
beats need 3,947 R beats, so W cannot exceed 0.999 there (specification,
Rates). Both goals stay open with these figures.

Design review of the changes
----------------------------

A fresh reviewer, given only the requirements and the specification,
worked the hand-over and the cap through. The five findings and the cases
without a fault are in the design review (H1 to H5). The RTL already did
what H1 and H2 ask, and the specification now says so. H3 (a stalled
context can take every ID with short bursts) and H4 (the third piece waits
for retirement) are stated limits. A probe showed that no bench run made
a piece meet the last AW of the only piece owed (H1). The ``limits`` run
now ends with a part that steps the AWREADY delay across that cycle (3 or 4
hits at seeds 1 to 3), added after the whole sign-off run below, and the
descriptor engine asserts the invariant in every run.

Bench
-----

The whole Verilator bench passes at seeds 1 to 10 on the final RTL. Seeds
7 and 8 first failed at time 0 on the hand-over's own assertions, which
still fired on the rising edge; they now run on the falling edge, as the
other units' checks do. The simulator passes every run at its default
seed. The workload reads 0.999 on R and 0.992 on W at every seed.

Not run or not closed
---------------------

- The workload goals: R stops for 2 cycles in the window when reads move
  from two-beat to four-beat bursts, since the line allocator opens one line
  a cycle; W is bounded at 0.999 by the four piece starts in the window and
  lost a further 0.004 to the return stage.
- Global route still reads -42.8 ps and 36 overflowed places; detailed
  routing and the eco stage close both.
- The mutant on bit 4 of the contribution count in ROB row 151 survives
  (tb/README.rst explains why no port shows it).

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of
``4383f50`` with the flow's results of run 6 (the content stamps matched,
so only synthesis ran again and gave the same netlist). It took 2 h 46 min
at ``-j 4``. Its verdict::

   SIGNOFF OPEN bowdene_dma (not signed off): 27 passed; open: goals
   OPEN  goals        1 of 3 items passed
         fail bench_read_lines_per_cycle: 0.999 (at least 1)
         fail bench_write_lines_per_cycle: 0.992 (at least 1)
   PASS  slack        39 of 39 items passed     setup +17.3 ps, hold +7.4 ps
   PASS  clocks       16 of 16 items passed     port skew 13.6 ps, mean 305.4 ps at SS
   PASS  ir           2 of 2 items passed       1.2463% VDD, 1.2124% VSS
   PASS  electrical   13 of 13 items passed     worst slew 0.3093 ns at SS
   PASS  mutants      2 of 2 items passed       28 of 30, 19 of 20 in control logic
   PASS  coverage     3 of 3 items passed       99.797% lines, 99.421% branches

The die-area goal passes at 79,161.6 um2. The three survivors are the
proven ``dst_outstanding`` guard, bit 4 of a contribution count in ROB row
151, and, in the control draw, ``ret_valid_q`` in the write master's
``lines_soon``, which only delays an AW by a cycle. The project's checks in
the same run: the manufacturability rules (0, 0 and
0 violations), the clock check (354.6 ps latest ``clk_core`` pin and 41.7
ps of skew at SS in functional mode), the SLVT share (12.4% of logic
instances), equivalence of the final netlist, the scan shift and reset
simulations, and the hand-off views' checks (LEF and the three timing
models) all passed, and ``make signoff`` ended with status 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full pass (``7bfe7eb``)
     - This pass (``4383f50``)
   * - setup, hold (sign-off)
     - +5.5, +7.2 ps
     - +17.3, +7.4 ps
   * - global-route overflow, slack
     - 1,014, -46.6 ps
     - 36, -42.8 ps
   * - IR drop VDD, VSS
     - 1.10%, 1.21%
     - 1.25%, 1.21%
   * - power
     - 164 mW
     - 172.7 mW
   * - workload R, W
     - 0.931, 0.930
     - 0.999, 0.992
   * - synthesized cells
     - 90,113
     - 96,371
