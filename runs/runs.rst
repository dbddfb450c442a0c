Runs
====

One row per run that decided something. Slack in ps at the slow corner
(SS, 0.63 V, 100 C) in functional mode, area in um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first netlist, NUM_STREAMS 8
     - 5c0e286 (RTL of that time)
     - placement
     - -548
     - -337,600
     - not run
     - 2,591 edges (trial global route)
     - not run
     - 28,248 (synthesis)
     - first_placement
   * - trial tree and global route, 188,504 cells
     - uncommitted RTL of that time
     - global route
     - -174
     - -204,000
     - +9.6
     - 122 places
     - not run
     - not recorded
     - first_placement
   * - NUM_STREAMS 2
     - 5c0e286
     - placement
     - -167
     - -77,700
     - not run
     - not run
     - not run
     - 49,121 (placed, with macros)
     - first_placement
   * - reduced netlist, NUM_STREAMS 2
     - ee287d2
     - global route
     - -170.6 (place -294.6, tree -92.5)
     - -14,230
     - -5.1
     - 4,218 places
     - not run
     - 41,335 (synthesis)
     - second_netlist_flow
   * - same, setup repair at placement (trial)
     - ee287d2 with 0ca1c9a's placement
     - placement
     - -50.3
     - -468
     - not run
     - not run
     - not run
     - not recorded
     - second_netlist_flow
   * - scan chains ordered by clock net
     - 8422300 (RTL of 6dcc2e9)
     - detailed route, stopped at round 14
     - -198.0 (place -25.6, tree -108.4)
     - -83,562
     - -8.8
     - 6,163 places
     - about 650 (stopped)
     - not recorded
     - first_full_pass
   * - all ROB units fenced
     - 6dcc2e9 with fences of that time
     - global route
     - -243.2 (place -2.5, tree -34.5)
     - not recorded
     - -21.6 before repair
     - over 20,000 places
     - not run
     - not recorded
     - first_full_pass
   * - write side fenced (4 threads)
     - 6dcc2e9 with the fence of 70ce4b9
     - global route
     - -105.3 (place -58.3, tree -52.8)
     - -182.5
     - +9.2
     - 2,966 places
     - not run
     - not recorded
     - first_full_pass
   * - RTL timing fixes, no fence
     - f9bea9e
     - detailed route
     - -222.5 at global route (place -76.4, tree -150.1)
     - -54,326
     - +7.7
     - 10,268 places
     - 255 (165 after one more start)
     - not recorded
     - first_full_pass
   * - RTL timing fixes, write side fenced
     - f9bea9e with 70ce4b9
     - detailed route
     - -42.7 at global route (place -61.7, tree -1.3)
     - -360
     - -3.5
     - 9,089 places
     - 327
     - not recorded
     - first_full_pass
   * - RAM channels blocked (first full pass)
     - a37db34 (RTL of f9bea9e)
     - GDS and whole sign-off
     - +3.9 extracted (global route -4.6)
     - 0
     - +7.7
     - 2,056 places
     - 0 (sign-off deck: 48 V7.M7.EN.1)
     - 45,727 placed with macros
     - first_full_pass
   * - M7 straps to the edge, ports buffered, slew margin
     - 23a8a4c
     - GDS and partial sign-off
     - +19.6 extracted (global route -7.6)
     - 0
     - +2.8
     - 558 places
     - 0
     - not recorded
     - first_full_pass
   * - stored masks, quarter gates, ``scan_en`` free, flavor swaps
     - 32e666e (RTL of 175ad53)
     - GDS and quick sign-off (slack, electrical, clocks)
     - +5.1 extracted (global route -22.3)
     - 0
     - +7.7 (sign-off -1.8 at FF)
     - 1,128 places
     - 0
     - not recorded
     - second_full_pass
   * - SDC read on each stage's parasitics, hold and slew swaps
     - 7bfe7eb (RTL of 175ad53)
     - GDS and whole sign-off
     - +7.5 extracted (global route -46.6); sign-off +5.5
     - 0
     - +9.2 (sign-off +7.2 at FF)
     - 1,014 places
     - 0
     - not recorded
     - second_full_pass
   * - hand-over RTL on the derived outline (run again)
     - ba26faa's RTL on 6b704ce's flow
     - detailed route
     - +0.8 routed (place -59.6, tree -13.2, global route -32.3)
     - not recorded
     - +8.4
     - 3,550 places
     - 0
     - not recorded
     - closure_pass
   * - group cap, retire rings and ROB timing, without the hand-over, derived outline
     - scratch tree on 3ea8488
     - detailed route
     - +24.6 routed (global route +14.4)
     - not recorded
     - not recorded
     - 2,697 places
     - 0
     - 93,232 cells (synthesis)
     - closure_pass
   * - run 1: hand-over, cap and ROB timing on the frozen outline
     - scratch tree on 1799c99
     - detailed route, extraction refused
     - -55.6 estimate (global route -65.9)
     - not recorded
     - not recorded
     - 54 places
     - 1 short on M6
     - 92,040 cells (synthesis)
     - closure_pass
   * - run 2: register stage from the banks to the line buffer
     - scratch tree on 1799c99
     - eco stage
     - -17.1 (global route -46.7)
     - -17.1
     - not recorded
     - 72 places
     - 0
     - 99,104 cells (synthesis)
     - closure_pass
   * - run 3: mask gate, four lines a bank, covered quarters not yet
       registered
     - scratch tree on 1799c99
     - placement, stopped
     - -36.3 for this netlist, while the fourth line on the RTL of 4383f50
       placed at +14.4 for 1,003 um2 (specification, Changes for full rate)
     - not recorded
     - not run
     - not run
     - not run
     - 100,211 cells, 62.0% at the start
     - closure_pass
   * - run 5: mask gate, three lines a bank
     - scratch tree on 1799c99
     - GDS
     - +5.0 after eco (routed -4.0, global route -62.2)
     - 0
     - +9.1
     - 323 places
     - 0
     - 98,494 cells (synthesis)
     - closure_pass
   * - run 6: covered quarters registered per RAM
     - 4383f50
     - GDS and whole sign-off
     - +9.2 after eco (routed +9.2, global route -42.8)
     - 0
     - +8.7
     - 36 places
     - 0
     - 96,394 cells (synthesis), 64.5% of the core
     - closure_pass
   * - full-rate RTL, flow as at release 1.0
     - 7aa2076
     - eco
     - +5.7 after eco (routed -9.6, global route -69.1)
     - 0
     - +4.4
     - 357 places
     - 0
     - 97,575 cells (synthesis), 60.9% at the start
     - full_rate_layout
   * - same, retire registers fenced at the band's east end
     - 7aa2076, scratch flow
     - global route
     - -54.1 (placed -10.0)
     - -1,424.3
     - +3.7
     - 4,581 places
     - not run
     - as above
     - full_rate_layout
   * - same, SRAM clock gates moved to the band
     - 7aa2076, scratch flow
     - eco
     - +7.5 after eco (routed -7.8, global route -34.8)
     - 0
     - +5.1
     - 464 places
     - 0
     - as above
     - full_rate_layout
   * - same, gates held in the band
     - 7aa2076, scratch flow
     - eco
     - +13.3 after eco (routed +13.3, global route -2.5)
     - 0
     - +6.6
     - 768 places
     - 0
     - as above
     - full_rate_layout
   * - age limit, gates held in the band
     - c38f1e0 (RTL of 2216ed5)
     - GDS
     - +9.3 after eco (routed -11.8, global route -28.0, placed -3.0)
     - 0
     - +6.9
     - 25 places
     - 0
     - 98,060 cells (synthesis: 98,037 standard cells and the 23 SRAM macros), 64.5% of the core
     - full_rate_layout
   * - whole sign-off, recorded (release 1.1)
     - 5903722, clean checkout
     - GDS and whole sign-off, SIGNOFF PASS
     - +14.8 (sign-off, every mode and corner)
     - 0
     - +6.5
     - 25 places
     - 0
     - 98,037 cells (sign-off count), 64.9% utilization (sign-off)
     - signoff_1_1
   * - registered reset levels
     - f7bea46
     - GDS
     - +5.5 after eco (routed -5.7, global route -102.1, placed +9.3)
     - 0
     - +8.6
     - 2,228 places
     - 0
     - 100,231 cells (synthesis, effort 2 build)
     - reset_rate_layout
   * - and ID pointer, write side sizes by NUM_STREAMS
     - e79cff6
     - GDS
     - +14.4 after eco (routed +14.4, global route -53.9, placed -9.1)
     - 0
     - +6.6
     - 153 places
     - 0
     - 99,513 cells (synthesis, effort 2 build)
     - reset_rate_layout
   * - and the burst at a window pop
     - ff98028
     - GDS
     - +8.9 after eco (routed -14.7, global route -52.3, placed -36.0)
     - 0
     - +9.7
     - 553 places
     - 0
     - 97,716 cells (synthesis, effort 3 build)
     - reset_rate_layout
   * - whole sign-off, recorded
     - c65d124 (layout of ff98028), clean checkout
     - GDS and whole sign-off, SIGNOFF FAIL (electrical: 4 pins 0.3232 ns of slew at SS)
     - +17.3 (sign-off, every mode and corner)
     - 0
     - +7.8
     - 553 places
     - 0
     - 97,354 cells (sign-off count), 65.2% utilization (sign-off)
     - signoff_reset_rates
   * - eco stage with the slew buffer
     - 342a584 (layout of ff98028 with one buffer)
     - GDS; signoff --only electrical,slack: pass
     - +8.9 after eco (flow); +17.1 (sign-off slack)
     - 0
     - +9.7 (flow); +7.8 (sign-off)
     - 553 places
     - 0
     - as above and one buffer
     - signoff_reset_rates
   * - eco stage with clock upsizes
     - 4698172 (layout of ff98028, eco stage rerun)
     - GDS; check-clock pass (376.0 ps at SS)
     - +8.8 after eco (flow)
     - 0
     - +7.6 (flow)
     - 553 places
     - 0
     - as above, one buffer, and 87 clock buffers and 30 gates one size up
     - reset_rate_layout
   * - whole sign-off of the clock upsizes, stopped
     - 4698172 (layout of ff98028 with the eco stage of 4698172), clean checkout
     - whole sign-off killed for memory after 5,537 s, with a second sign-off started beside it; the 20 checks reported had passed, electrical and slack among them; signoff --only electrical,slack,clocks passed all three
     - +17.2 (sign-off slack)
     - 0
     - +5.8 (sign-off slack)
     - 553 places
     - 0
     - as above
     - reset_rate_layout
   * - first-finishing read order
     - 83e597e
     - GDS
     - +18.0 (placed -7.8, global route +1.1)
     - 0
     - +8.2
     - 2,809 places
     - 0
     - 97,874 cells (synthesis, effort 3 build)
     - read_order_layout
   * - whole sign-off, recorded
     - 7be0c77 (layout of 83e597e), clean checkout
     - GDS and whole sign-off, SIGNOFF PASS (28 checks); every project check after it passes
     - +23.3 (sign-off, every mode and corner)
     - 0
     - +4.9
     - 2,809 places
     - 0
     - 97,851 cells (sign-off count), 65.0% utilization (sign-off)
     - signoff_read_order
