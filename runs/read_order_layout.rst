First-finishing read order: layout
==================================

Read issue now serves first a context whose allocation walk is through,
while at most three contexts have bursts waiting (``83e597e``, see
``runs/rate_trace.rst``). At ``NUM_STREAMS`` = 2 this adds no flop, only a
select in front of read issue's winner registers, and synthesis gave
97,874 cells (97,716 before, 43,353.2 against 43,351.2 um2, the build of
effort 3 in both). We ran the whole flow once, at 4 threads with every
setting as before, the eco stage's clock upsizes included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Layout of ``ff98028`` (eco of ``4698172``)
     - Layout of ``83e597e``
   * - placement, ideal clocks
     - -36.0
     - -7.8
   * - clock tree, setup / hold
     - +10.7 / -1.0
     - +4.4 / +0.5
   * - global route, setup / hold
     - -52.3 / +11.3
     - +1.1 / +14.7
   * - global-route overflow
     - 553 places
     - 2,809 places
   * - detailed route, setup / hold
     - -14.7 / +9.7
     - +18.0 / +8.2
   * - eco stage
     - 9 threshold swaps, 1 slew buffer, 117 clock cells upsized
     - 1 slew swap; no buffer or clock upsize needed
   * - final, setup / hold
     - +8.8 / +7.6
     - +18.0 / +8.2
   * - latest clock sink at SS (eco stage's timer)
     - 385.6 before the upsizes, 376.1 after
     - 348.9
   * - router markers
     - 0
     - 0

Slack in ps at SS (setup) and FF (hold) from the flow's own reports. The
flow took 10 min 13 s.

The worst placed path now runs inside the write buffer, from a port's RAM
choice (``u_rob.u_wbuf.g_port[0].choice_ram_q[0]``) to a bank port's read
flag. The overflow rose again with the new netlist, in the band and the
RAM channels as before (the most crowded gcell used 21 tracks against
16), while global route met timing and detailed routing left no marker.
As in the earlier passes, the overflow moves with each netlist on the same
outline and settings, and no layout attempt aimed at it.

The clock tree's latest sink came out 37 ps earlier than on the layout of
``ff98028`` (the eco stage's own timer, before its upsizes), so the stage
found no sink later than 370 ps and upsized nothing. One driver took its
SLVT flavor for slew.
The whole sign-off of this layout is recorded in ``runs/signoff.csv``.
