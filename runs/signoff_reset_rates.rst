Sign-off of the registered reset levels and the rate changes
============================================================

Excerpts from the console of the whole sign-off run of the layout of
``ff98028``: ``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean
checkout of ``c65d124``, whose flow inputs are those of ``ff98028``. The
flow's results of ``ff98028`` were copied into the checkout, and make
reran no stage. Sign-off ran at 4 cores, from 14:28 to 17:08 on a shared
machine. The times are seconds from the start of the run. Its figures are
in ``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: bowdene_dma (block, asap7); logs in build/signoff/bowdene_dma
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 82 s
           note: constant outputs that are listed: 36
           note: unread inputs that are listed: 2
   PASS  design       14 of 14 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 364 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  crossings    7 of 7 items passed, 437 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_core_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 868 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  coverage     3 of 3 items passed, 967 s
   PASS  lvs          7 of 7 items passed, 1040 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        16 of 16 items passed, 1176 s
   PASS  placement    4 of 4 items passed, 1386 s
   PASS  grid         7 of 7 items passed, 1465 s
   PASS  gatesim      24 of 24 items passed, 1827 s
   PASS  drc          3 of 3 items passed, 3257 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256, fakeram_256x128
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
           note: 225842 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3257 s
           note: all: set aside by rule, without proof, and redrawn: 17, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/cdc_handshake.v:103: '~dst_outstanding' stuck at 1, in the logic of u_reg_port.u_cross.dst_start
   FAIL  electrical   11 of 13 items passed, 4006 s
           fail slew/func/SS: 4 pins over; worst u_rob.g_bank[1].u_bank.g_ram[3].u_ram._319_/A2 0.3232 ns (at most 0.32), u_rob.g_bank[1].u_bank.g_ram[3].u_ram._319_/A3 0.3232 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst u_rob.g_bank[1].u_bank.g_ram[3].u_ram._319_/A2 0.3232 ns (at most 0.32), u_rob.g_bank[1].u_bank.g_ram[3].u_ram._319_/A3 0.3232 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4010 s
   PASS  slack        39 of 39 items passed, 4016 s
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 4016 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 4432 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 8736 s
   PASS  clocks       16 of 16 items passed, 8737 s
   PASS  sdc          23 of 23 items passed, 8739 s
   PASS  macros       19 of 19 items passed, 8743 s
   PASS  constrained  19 of 19 items passed, 8743 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  ir           2 of 2 items passed, 8903 s
           note: static, with ideal supplies: VDD at the 278 points of power.sources; VSS at the 282 points of power.sources
   PASS  routing      6 of 6 items passed, 9577 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=9485 bench_read_lines_per_cycle=1 bench_read_window_cycles=5380 bench_read_idle_cycles=0 bench_write_lines_per_cycle_span=0.99926 bench_write_lines_per_cycle_span_bound=0.99926 bench_write_span_idle_cycles=4 bench_write_lines_per_cycle=1 bench_write_window_cycles=4900 bench_write_idle_cycles=1 bench_write_owed_cycles=1 synth_cells=97693 die_area_um2=79162 core_area_um2=76585 cell_area_um2=23428 wire_length_um=2.2951e+06 power_mw=180.1 period_ns=0.714 setup_slack_ns=0.017314 hold_slack_ns=0.007828 timed_endpoints=1.571e+05 exceptions=16 excepted_endpoints=1224 max_delays_ns=0.714
   SIGNOFF FAIL bowdene_dma (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing check is the slew at SS in both modes: four pins of one
net, the inputs A2 and A3 of ``u_rob.g_bank[1].u_bank.g_ram[3].u_ram._319_``
and B2 and B3 of ``..g_ram[2].u_ram._313_``, read 0.3232 ns against
0.32 ns. The net (``net3870``) is driven by ``rebuffer3870``, a BUFx8 of
the fastest flavor placed 67 um from these loads, so the eco stage's swap
to a faster flavor could not help. The flow's own extraction had read
0.353 ns before the swaps and 0.333 ns after them. The eco stage now
buffers a net that stays within 10 ps of the limit after the swaps, with
one buffer at the middle of its late loads, and routes the touched nets
again (``342a584``). On the layout of ``ff98028`` that puts one BUFx4f
near the four loads; the flow's extraction then reads no pin within 12 ps
of the limit, setup and hold stay at +8.9 and +9.7 ps, and detailed routing
leaves no marker. ``signoff run --only electrical,slack`` on that layout
(at 2 cores, 36 minutes) passes: 13 of 13 electrical items, no pin over the
slew limit (worst ``rebuffer22767/A``, 0.298 ns at SS), and 39 of 39 slack
items (setup +17.1 ps, hold +7.8 ps). The rest of the whole sign-off has
not been run on it.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2143 s
   PASS  slack        39 of 39 items passed, 2145 s
   figures: period_ns=0.714 setup_slack_ns=0.017107 hold_slack_ns=0.007828

The project's own checks that ``make signoff`` runs after the sign-off
command, in the same run (``make signoff`` exited with status 2 after
170 minutes, from the sign-off's verdict and check-clock):

.. code-block:: text

   rules: pass
   func slow: insertion clk_core 385.6 ps (at u_rob.g_bank\[2\].u_bank.g_out\[0\].data_n\[85\]$_DFF_P_/CLK), skew 52.7 ps (earliest u_desc_engine.ctx_tracker_next\[0\]\[1\]$_DFFE_PP_/CLK), 37130 of 37130 sinks timed: FAIL
   func typical: insertion clk_core 303.2 ps (...), skew 43.3 ps (...), 37130 of 37130 sinks timed: pass
   func fast: insertion clk_core 265.1 ps (...), skew 44.4 ps (...), 37130 of 37130 sinks timed: pass
   clock check: FAIL (1 misses or unread sessions)
   vt: pass (SLVT 13.2% of instances, at most 28%)
   equiv: build/bowdene_dma/6_final.v is equivalent to the RTL
   scan-sim: PASS in 5 s (build/bowdene_dma/6_final.v)
   reset-sim: PASS in 5 s (build/bowdene_dma/6_final.v)
   lef check: pass
   timing model check: pass      (SS, TT and FF)
   18 passed, 0 failed           (tests/reset_split)
   1 passed, 0 failed            (tests/flushed)
   STREAMS PASS                  (tests/streams at NUM_STREAMS = 12)

The latest ``clk_core`` sink at SS arrives 5.6 ps past the 380 ps that the
clock check holds (release 1.1: 338.8 ps), at a register of bank 2's
output stage. The tree was not rebuilt in this pass, and the cause was not
traced.
