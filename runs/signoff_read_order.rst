Sign-off of the first-finishing read order
==========================================

Excerpts from the console of the whole sign-off run of the layout of
``83e597e``: ``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean
checkout of ``7be0c77``, whose flow inputs are those of ``83e597e``. The
flow's results of ``83e597e`` were copied into the checkout, and make
reran no stage. Sign-off ran at 6 cores, from 20:24 to 22:35. It started
beside another whole sign-off, which the kernel killed for memory four
minutes later, and then ran alone.
The times are seconds from the start of the run. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: bowdene_dma (block, asap7); logs in /var/cache/bowdene_dma/rel14_build/signoff/bowdene_dma
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 70 s
           note: constant outputs that are listed: 36
           note: unread inputs that are listed: 2
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 125 s
   PASS  crossings    7 of 7 items passed, 241 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_core_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 260 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  bench        16 of 16 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 699 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 894 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  grid         7 of 7 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1902 s
           note: all: set aside by rule, without proof, and redrawn: 17, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/cdc_handshake.v:103: '~dst_outstanding' stuck at 1, in the logic of u_reg_port.u_cross.dst_start
   PASS  drc          3 of 3 items passed, 2090 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256, fakeram_256x128
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
           note: 224622 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  electrical   13 of 13 items passed, 2679 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2679 s
   PASS  placement    4 of 4 items passed, 2683 s
   PASS  slack        39 of 39 items passed, 2685 s
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2685 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 2957 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 5213 s
           note: static, with ideal supplies: VDD at the 278 points of power.sources; VSS at the 282 points of power.sources
   PASS  exceptions   3 of 3 items passed, 7096 s
   PASS  clocks       16 of 16 items passed, 7096 s
   PASS  sdc          23 of 23 items passed, 7097 s
   PASS  constrained  19 of 19 items passed, 7101 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  macros       19 of 19 items passed, 7170 s
   PASS  routing      6 of 6 items passed, 7825 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bowdene_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that the same ``make signoff`` ran after it, and
the tests (``make`` exited with status 0):

.. code-block:: text

   clock_layers 0 violations (693 clock nets held to M5-M7)
   padding 0 violations (71574 padded cells)
   reserved_tracks 0 violations
   rules: pass
   func slow: insertion clk_core 348.8 ps (at u_rob.g_bank\[0\].u_bank.g_out\[0\].data_n\[27\]$_DFF_P_/CLK), skew 39.2 ps (earliest u_desc_engine.ctx_tracker_next\[1\]\[1\]$_DFFE_PP_/CLK), 37130 of 37130 sinks timed: pass
   func fast: insertion clk_core 237.2 ps (at u_rob.g_bank\[2\].u_bank.g_out\[0\].data_n\[21\]$_DFF_P_/CLK), skew 30.1 ps (earliest g_ctx\[0\].u_ctx.slot\[2\]$_DFF_P_/CLK), 37130 of 37130 sinks timed: pass
   clock check: pass
   vt: pass (SLVT 13.0% of instances, at most 28%)
   equiv: build/bowdene_dma/6_final.v is equivalent to the RTL
   SCAN PASS: 32 chains, each checked over at least 256 shifts after filling
   RESET PASS: 8 control outputs known over 256 core cycles after reset
   lef check: pass
   timing model check: pass
   timing model check: pass
   timing model check: pass
   18 passed, 0 failed
   1 passed, 0 failed
   STREAMS PASS
