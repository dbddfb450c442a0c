Second full pass
================

This record covers the changes that the first whole sign-off run and the
partial run on the layout of ``23a8a4c`` called for, and the whole run on
the layout that they gave. Every flow ran with the layout tool's thread count pinned
at 4 (``set_thread_count`` in the flow's setup), and slack is at the slow
corner in functional mode unless a row says otherwise.

Scan enable slew
----------------

Sign-off found 210 pins over the 0.32 ns slew limit at SS on the layout of
``23a8a4c``, nearly all scan enable pins at the ends of the ``scan_en``
tree (worst 0.473 ns at a bank's ``full`` flag). The flow had read the
functional SDC, which holds ``scan_en`` at 0 by case analysis, and the
layout tool's timer then gives the whole tree next to no slew, so repair
left it with leaves of 13 to 30 loads spread over 120 um. Sign-off's timer
holds the same case analysis but propagates the slews, from 75 to 200 ps
at the upper levels of the tree::

   u_rob.u_rd_return.g_bank[1].full[1]$_DFF_P_/SE    0.473 ns at SS (sign-off)
   the same pin, same SPEF, flow's timer             0.277 ns

The flow now frees ``scan_en`` after reading the SDC. It has no input delay
in either mode, so no timed path starts there, and repair sizes the tree.
The checks that stand for sign-off's (unconstrained endpoints) hold it at 0
again. Design repair also runs again after hold repair, since hold buffers
on long wires left 42 pins over the limit in the flow's own extraction.

Mask strobes and clock gates
----------------------------

Two RTL changes followed, each listed under Changes after freeze in the
specification. The write master keeps each line's mask from the mask RAM
and drives the strobes of a ROB line from it, which sign-off's ``rtl``
check asked for. The bank's retire output registers (545 flops) and the
write port's W output registers (580 flops) were each clocked by a single
gate. The first gate carried the latest clock pin of the layout of
``a37db34`` (384.3 ps at SS against 380), and on the first netlist with the
stored masks the second sat 180 ps ahead of the mean arrival, so the path
from ``axw_wready`` to its enable missed by 22.2 ps. Each group now has four
gates, one a quarter line. The tree builder's own gate copies
(``-clone_clock_gates`` in place of ``-no_gate_clones``) were tried first
and left the tree unchanged.

Reference pin of the port delays
--------------------------------

A quick sign-off run (slack, electrical and clocks) on the layout of
``32e666e`` passed setup (+11.0 ps) and the clocks but missed hold at FF by
1.8 ps on three input ports, where the flow had read +7.7 ps. The SDC counts
port delays from the register clock pin nearest the mean arrival, and picks
that pin when it is read. The flow read it before the extracted parasitics,
sign-off after them, and the two pins' fast-corner arrivals differed by
8.9 ps (203.1 against 194.2 ps). Read again on the extracted layout, the
flow's own hold fell from +7.7 to -1.17 ps. Global route, the eco stage and
the final views now read the SDC once their parasitics are in.

Flavor swaps on the routed layout
---------------------------------

The flow's slack moved by 20 to 30 ps from one netlist to the next at
global route, and the first netlist with stored masks ended at -21.8 ps on
a bank RAM address from the return unit, a path already mostly in SLVT. The
eco stage now extracts the routed layout and swaps cells between threshold
flavors only, which share footprint and pins, so no wire moves:

- setup repair with threshold swaps alone, a late launching scan flop
  included (-21.8 to +5.1 ps with 3 cells on ``32e666e``);
- cells on the data path of an end under 5 ps of hold take RVT where 50 ps
  of setup remain;
- drivers of pins within 10 ps of the slew limit take SLVT where 10 ps of
  hold remain.

The stage checks that the cell count and every footprint stay as they were.

Flows
-----

.. list-table::
   :header-rows: 1

   * - Flow
     - Global route
     - Overflow
     - Final setup
     - Final hold
     - Notes
   * - ``23a8a4c`` (RTL of ``f9bea9e``)
     - -7.6
     - 558 places
     - +19.6
     - +2.8
     - sign-off: 210 slew pins, hold -1.1 ps at FF
   * - stored masks, ``scan_en`` free (``c1bc37e``'s flow)
     - -30.7
     - 105 places
     - -22.2
     - +9.0
     - W gate enable from ``axw_wready``
   * - quarter gates (``175ad53``), same flow
     - -22.3
     - 1,128 places
     - -21.8
     - +7.7
     - bank RAM address
   * - with flavor swaps (``32e666e``)
     - -22.3
     - 1,128 places
     - +5.1
     - +7.7
     - quick sign-off: hold -1.8 ps at FF, 6 slew pins
   * - SDC read on each stage's parasitics (``7bfe7eb``)
     - -46.6
     - 1,014 places
     - +7.5
     - +9.2
     - flow gate 16 of 16, no router marker

The project's checks on the layout of ``7bfe7eb``: clock insertion 354.8 ps
at SS with the late derate in, skew 36.6 ps (``make check-clock``, pass at
every corner and mode); the three manufacturability rules at 0 violations;
the final netlist proved equal to the RTL; scan shift through all 32
chains and the reset check pass.

Global route
------------

Global route still ends over the adjusted capacity, in 1,014 places on the
last flow, nearly all in the band between the RAM rows east of its middle
(x from 150 to 275 um), 70% of them horizontal and most on M6, whose every
fourth track the chip owns. Over the flows of this record the count ranged
from 105 to 1,128 for small changes of the netlist. Allowed 100 rounds in
place of 50, the router still stopped after 26, with 758 tracks over on the
same layout. Detailed routing leaves no marker on any of these layouts. The
item stays open in the pending list.

Whole sign-off run
------------------

``signoff run signoff/bowdene_dma.toml -j 4 --record`` ran on the layout of
the flow of ``7bfe7eb`` from a clean checkout of ``6d226c3`` (which changes
only the pending list and the Makefile), in both modes at every corner, in
2 h 15 min. It ended in SIGNOFF OPEN: 27 checks passed, the goals are open
(the workload figures, pending), and frozen, antenna, rebuilt, levels,
faults and the record comparison do not apply. ``runs/signoff.csv`` holds
its figures. Excerpts::

   PASS  slack        39 of 39 items passed
         setup/func/SS   0.005454 ns, axw_bid[4] to u_axi_wr_port.b_out_id[4]
         hold, worst     0.007228 ns (FF)
   PASS  electrical   13 of 13 items passed
         slew/func/SS    0 pins over; worst load_slew19325/A 0.2912 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk_core  0.022267 ns (at most 0.0357), mean 0.3047
         slew/func/TT    40.456 ps (at most 60)
   PASS  ir           drop/VDD 1.1046 %, drop/VSS 1.2146 % (at most 3)
   PASS  drc          3 of 3 items passed (258 rules)
   PASS  lvs          7 of 7 items passed
   PASS  routing      0 of 123991 signal nets open, 0 violations, 0 shorts
   PASS  rtl          6 of 6 items passed
   PASS  mutants      28 of 30 caught, 20 of 20 in control logic
   PASS  coverage     lines 99.687 %, branches 99.183 %
   PASS  power        164 mW on the run test=workload, mode func, corner SS
   OPEN  goals        bench_read_lines_per_cycle 0.931, bench_write_lines_per_cycle 0.93 (at least 1)

The two mutants that survive change state that the ports cannot reach (a
ROB row above 128, and the register crossing's guard against an answer
still owed after a register reset), as the bench's README explains.

Workload hand-over
------------------

The workload figures come from the gap at each hand-over between pieces: a
context was free again only at its piece's last AW, so the next piece's
reads started about 290 cycles after the last ones. A change that hands a
context its next piece once its walkers are through, and lets the retire
walker take it at the last release, reached 0.999 on R and 0.997 on W in
the bench, with every bench run, coverage and the mutant check passing (27
of 30, with a new survivor in the write port's ready logic). Its flow
placed at -59.6 ps and ended its tree stage at -13.2 ps, which the flow gate
fails, and global route overflowed in 3,550 places, so it is held on the
branch ``rtl-handover`` and not on main. What remains short of 1.0 after it
is 4 idle read cycles at restarts, and on W the extra beats of shifted
copies split into two pieces (the ``n / (n + p)`` of Rates) with a few
single-cycle gaps.
