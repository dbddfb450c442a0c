Sign-off of release 1.1
=======================

Excerpts from the console of the whole sign-off run that release 1.1's
figures come from: ``make signoff`` with ``SIGNOFF_ARGS=--record`` on a
clean checkout of ``5903722``, flow included, sign-off at 12 cores. The
times are seconds from the start of the run. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 803 s
   PASS  placement    4 of 4 items passed, 852 s
   PASS  grid         7 of 7 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  rtl          6 of 6 items passed, 989 s
   PASS  lvs          7 of 7 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1423 s
   PASS  crossings    7 of 7 items passed, 2274 s
   PASS  power        4 of 4 items passed, 3283 s
   PASS  electrical   13 of 13 items passed, 3712 s
   PASS  parasitics   3 of 3 items passed, 3715 s
   PASS  slack        39 of 39 items passed, 3720 s
   PASS  corners      11 of 11 items passed, 3720 s
   PASS  ir           2 of 2 items passed, 6094 s
   PASS  exceptions   3 of 3 items passed, 7991 s
   PASS  clocks       16 of 16 items passed, 7992 s
   PASS  sdc          23 of 23 items passed, 7994 s
   PASS  constrained  19 of 19 items passed, 7998 s
   PASS  macros       19 of 19 items passed, 7999 s
   PASS  routing      6 of 6 items passed, 8684 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bowdene_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the run's report (``report.json``) behind the README's figures:

.. code-block:: text

   slack      setup/func/SS                0.014814 ns (at least 0), axw_wready to u_axi_wr_port.g_w_lane[2].u_w_out_gate.u_icg/ENA
   slack      hold/func/FF                 0.006464 ns (at least 0), u_rob.g_bank[0].u_bank.g_out[3].data_n[87]$_DFF_P_/QN to u_wr_master.g_ret_stage[3].data_r[87]$_DFF_P_/D
   slack      setup/shift/SS               0.50558 ns (at least 0), u_reg_port.u_cross.src_hold[192]$_DFF_P_/QN to u_reg_port.u_cross.dst_request[192]$_DFF_P_/D
   slack      hold/shift/FF                0.006464 ns (at least 0), u_rob.g_bank[0].u_bank.g_out[3].data_n[87]$_DFF_P_/QN to u_wr_master.g_ret_stage[3].data_r[87]$_DFF_P_/D
   ir         drop/VDD                     1.3073 % (at most 3), 8.24 mV at u_rob.u_rd_return.u_tag_ram0.u_ram (30.52, 124.944)
   ir         drop/VSS                     1.241 % (at most 3), 7.82 mV at u_rob.u_rd_return.u_tag_ram1.u_ram (30.52, 96.96)
   clocks     port_skew/func/SS/clk_core   0.019633 ns (at most 0.0357), u_rob.g_bank[2].u_bank.g_out[3].data_n[103]$_DFF_P_/CLK at 0.3101, mean 0.2905; 0 of 1336 port registers over
   clocks     slew/func/TT                 37.429 ps (at most 60), u_rob.u_wbuf.g_bank_port[1].data_n[106]$_DFF_P_/CLK; 0 of 37782 pins over
   electrical slew/func/SS                 0 pins over; worst u_rob.u_wbuf._16650_/A 0.2912 ns (at most 0.32)
   electrical capacitance/func/SS          0 pins over; worst hold37495/Y 16.28 fF (at most 23.04)
   mutants    all                          96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/bowdene_dma/mutants/
   mutants    control                      100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   coverage   lines                        99.902 % (at least 90), 2034 of 2036 covered; not rtl/retire.v:216, rtl/retire.v:217; see build/signoff/bowdene_dma/cover
   coverage   branches                     99.549 % (at least 90), 883 of 887 covered; not rtl/desc_engine.v:646 (cond_else), rtl/desc_engine.v:648 (cond_else), rtl/desc_engine.v:935 (cond_else
   goals      bench_read_lines_per_cycle   1 (at least 1)
   goals      bench_write_lines_per_cycle  1 (at least 1)
   goals      die_area_um2                 79162 (at most 79162)
   routing    inside                       0 signal nets have a wire or pin wholly outside the die
   routing    opens                        0 of 133750 signal nets open
   routing    rules                        0 violations
   routing    shorts                       0 shorts
   routing    top_layer                    0 nets above M7
   routing    top_supply_layer             0 nets above M9
   drc        gds/wires                    0 wires, vias or pins of the database are missing from the GDS
   drc        gds/cells                    0 cells differ between the GDS and the database
   drc        deck                         ran 258 rules; markers in build/signoff/bowdene_dma/drc/violations.txt
   lvs        gds/wires                    0 wires, vias or pins of the database are missing from the GDS
   lvs        gds/cells                    0 cells differ between the GDS and the database
   lvs        wells                        0 n-wells reach no tap (fill every row)
   lvs        devices                      0 shapes on device layers are drawn over the cells
   lvs        ports                        0 of 1429 ports lack their label on their pin
   lvs        shorts                       0 shorts
   lvs        opens                        0 of 133752 nets open

The release run, ``make signoff`` with ``SIGNOFF_ARGS=--release`` on a clean
checkout of ``d837dcb`` (the record of the run above added), sign-off at 14
cores:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  crossings    7 of 7 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  rtl          6 of 6 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  lvs          7 of 7 items passed, 1627 s
   PASS  placement    4 of 4 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  electrical   13 of 13 items passed, 3297 s
   PASS  parasitics   3 of 3 items passed, 3300 s
   PASS  slack        39 of 39 items passed, 3306 s
   PASS  corners      11 of 11 items passed, 3306 s
   PASS  grid         7 of 7 items passed, 3370 s
   PASS  power        4 of 4 items passed, 3684 s
   PASS  exceptions   3 of 3 items passed, 7690 s
   PASS  clocks       16 of 16 items passed, 7692 s
   PASS  sdc          23 of 23 items passed, 7695 s
   PASS  constrained  19 of 19 items passed, 7699 s
   PASS  ir           2 of 2 items passed, 7966 s
   PASS  macros       19 of 19 items passed, 7966 s
   PASS  routing      6 of 6 items passed, 8591 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bowdene_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
