Registered reset levels and rates at every size: layout
=======================================================

Three RTL changes went into this layout. The AXI port layers, the register
port and the destination side of the register crossing now read the other
domain's reset level through two flops of their own clock, and the units
behind each port take their reset stage from the port's flop. The
queued-count mirror keeps its value through a register reset. For the rates
at ``NUM_STREAMS`` = 12, a tag RAM's ID pointer moves to the ID that its RAM
releases, the write side's loop is sized for more than two contexts, and a
context's burst may leave in the cycle of its window pop. The write side's
sizes depend on ``NUM_STREAMS`` and are unchanged at the built size of 2, so
the netlist changes only by the reset flops, the ID pointer's select and the
burst's window select.

We ran the flow three times, once after each step, with the layout tool at
4 threads and every setting as at release 1.1.

.. list-table::
   :header-rows: 1

   * - Flow
     - RTL
     - Synthesis
     - Placed
     - Global route
     - Routed
     - Final (after eco)
   * - release 1.1
     - ``c38f1e0`` (rerun on ``a8d9166``, same figures)
     - 98,060 cells (effort 3 build)
     - -3.0
     - -28.0, 25 places
     - -11.8
     - +9.3 / +6.9
   * - reset levels
     - ``f7bea46``
     - 100,231 cells (effort 2 build)
     - +9.3
     - -102.1, 2,228 places
     - -5.7
     - +5.5 / +8.6
   * - and ID pointer, write side sizes
     - ``e79cff6``
     - 99,513 cells (effort 2 build)
     - -9.1
     - -53.9, 153 places
     - +14.4
     - +14.4 / +6.6
   * - and the burst at a window pop
     - ``ff98028``
     - 97,716 cells (effort 3 build)
     - -36.0
     - -52.3, 553 places
     - -14.7 (3 endpoints)
     - +8.9 / +9.7

Setup and hold in ps at SS and FF from the flow's own reports. Every run
ended with no router marker, no unrouted net and no unconstrained endpoint.
The last row is the layout that the whole sign-off judged.

The synthesis builds at two efforts and keeps the one that it rates better,
and with these small RTL changes the choice went both ways. The cell counts
move by up to 2,500 while the area moves by 0.3%, so the placed area is
within 0.3% in all four runs (48,046 to 48,188 um2, 63%). The overflow at
global route moved with each netlist (25, 2,228, 153, 553 places), although
every run had the same outline, macros, band and settings. In each run most
of the crowded gcells lie in the band (y from 75 to 150 um, x from 100 to
300 um in the congestion report), the rest in the RAM channels, as before,
and every gcell edge kept free tracks. The tightest gcell read 125% to 129% of what
detailed routing can fill in all four, and 15.7% to 18.3% of the die was
above 100%. In the reset-only run the global router stopped its extra
rounds at 36 of 50 while the overflow still fell by 7% a round, which is
where its count of 2,228 comes from.

The worst paths at global route run from the return stage's line register
(``u_rob.u_rd_return.line_q``) into the write data of the data RAMs across
the band, as at release 1.1, and from bank 0's outputs to the write
master's register stage in the reset-only run (-102.1 ps, four long-wire
inverters). Detailed routing read 38 to 96 ps better than global route on
the same paths, and the eco stage's threshold swaps took the last routed
misses to positive slack.

The placed slack of the last run (-36.0 ps) is on the path from the return
stage's start count to a write-buffer hit flag, with ideal clocks; the tree
stage reads +10.7 ps. The tree stage's hold of -1.0 ps at FF (input
``axr_rdata[139]`` into the read port's beat register) comes before hold
repair, which runs on the global routes (+11.3 ps there, +9.7 ps final).
Both are listed in ``signoff/pending`` with the other stage figures.

What was not done: no layout attempt aimed at the overflow. It is above the
36 places of release 1.0, which the README held as the bound, and stays
listed with its figure.
