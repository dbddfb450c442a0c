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

Clock insertion
---------------

The whole sign-off of the layout of ``ff98028`` was followed by the
project's clock check, which failed: the latest ``clk_core`` sink arrived
at 385.6 ps at SS with the late derate, against the 380 ps that the
requirements allow (release 1.1: 338.8 ps). Most sinks arrived between
330 and 360 ps, and the tail above 370 ps lay under the ROB banks' output
gates and the write buffer's half-entry gates. Each output gate clocks 128
registers spread over most of the die (x from 99 to 290 um, y from 3 to
219 um). The path to the latest sink:

.. code-block:: text

   clkbuf_leaf_3_clk_core_trunk/Y (BUFx16f)                 181.2
   u_rob.g_bank[2].u_bank.g_out[0].u_out_gate.u_icg/GCLK (ICGx1)  223.0  slew 55.4
   clkbuf_0_u_rob_g_bank_2__u_bank__02689_/Y (BUFx24)   63.8 fF  260.2
   clkbuf_2_1__f_..._02689_/A (BUFx6f)                 slew 110.6  294.3
   clkbuf_2_1__f_..._02689_/Y (BUFx6f)                      335.2
   clkbuf_leaf_5_..._02689_/Y (BUFx4)                       382.8
   u_rob.g_bank[2].u_bank.g_out[0].data_n[85]/CLK           385.6

The ICGx1 drove the subtree's BUFx24 at 55 ps of slew, and the BUFx24's
branches of 70 to 100 um reached the next buffers at 90 to 110 ps. The
tree builder sized the subtree on its estimated wires. The eco stage now
walks up from each sink later than 370 ps to its gate and gives every
buffer on the way, and the gate, the next larger size, once (``4698172``).
Timed on the routed wires before any change, one round took the latest
sink to 375.8 ps, and a second made another branch 9 ps later through the
larger input loads, so the stage stops after one.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells upsized
     - Latest sink, SS
     - Skew SS / FF
     - Flow setup / hold
   * - ``ff98028`` with the slew buffer (``342a584``)
     - 0
     - 385.6
     - 52.7 / 44.4
     - +8.9 / +9.7
   * - and the clock upsizes (``4698172``)
     - 117 (87 buffers, 30 gates)
     - 376.0
     - 45.5 / 50.0
     - +8.8 / +7.6

Latest sink and skew in ps from ``make check-clock`` (every sink, SRAM
clock pins included), flow figures from the eco stage's own extraction.
Detailed routing of the touched nets left no marker. The skew at FF rose,
because the upsized subtrees' earliest registers now come first there, and
stays inside the 60 ps limit. The margin to the insertion limit is 4 ps.

``signoff run --only electrical,slack,clocks`` on this layout passed all
three (worst setup +17.2 ps at SS, hold +5.8 ps at FF, 2 ps less hold than
before the upsizes). A whole ``make signoff`` with ``SIGNOFF_ARGS=--record``
on a clean checkout of ``4698172`` reported 20 checks passed, electrical and
slack among them, and was then killed by the kernel for memory at about
5,540 s, after a second whole sign-off (of the layout of ``83e597e``,
``runs/read_order_layout.rst``) had been started beside it. Its main
process held 24 GB at that point. Its routing, clocks and later checks,
its record and the project's checks after it did not run. The machine's
notes allow one whole sign-off at a time, which is the rule we keep.
