First full pass
===============

This record covers the runs that took the block past global route for the
first time: the scan order, the placement fences, the last RTL timing fixes
and the first detailed routes. Every run used 8 threads unless the table
says otherwise, and slack is at the slow corner in functional mode.

Scan order
----------

The tree stage of the CI run of ``45f9a9e`` inserted 17,950 hold buffers,
15,761 of them on scan inputs. The chains had been stitched by place alone,
so a shift path usually joined two branches of the tree, and with 8 ps of
uncertainty and a 10 ps margin almost every one needed a buffer::

   Startpoint: u_rob.g_bank[0].u_bank.g_line[81].word[2]$_DFF_P_
   Endpoint: u_rob.g_bank[0].u_bank.g_line[188].word[6]$_DFF_P_   (SI)
    190.6  clock network delay (launch)
    224.3  clock network delay (capture)

Each chain now keeps the flops of one clock net together, ordered by the
mean place of each net along the snake. On the same netlist the tree stage
then inserted 3,749 buffers, and placement came out at -25.6 ps against
-50.3 ps (the repair at placement saw a different netlist, so that gain is
incidental). Global route still overflowed in 6,163 places, and a detailed
route was stopped at its 14th round with about 650 markers to free the cores.

Placement fences
----------------

The cell map of the placed block showed each bank's logic up to 150 um from
its RAMs: banks 0 and 2 in the west region, banks 1 and 3 in the east, with
the write buffer and the write master in the band. We tried fences, first
with the flops left out by mistake: the floorplan drew them before the scan
swap, which replaces every flop, so the placer kept only the combinational
cells in the fences and the legalizer dragged them back (placed slack
-252 ps and -333 ps; with the fences kept through the tree stage, the tree
builder also kept its buffers out of them and grew to 553 ps of insertion).
The fences are now drawn after the scan swap and end with global
placement.

.. list-table::
   :header-rows: 1

   * - Fences (netlist of ``6dcc2e9``)
     - Placed
     - After the tree
     - Global route
     - Overflow
   * - none, scan order only
     - -25.6
     - -108.4
     - -198.0
     - 6,163 places
   * - banks (channels and a 12 um strip), write buffer (band middle),
       write side (east region)
     - -2.5
     - -34.5
     - -243.2
     - over 20,000 places, 34,463 edges short of tracks
   * - banks alone (4 threads)
     - -38.1
     - -81.8
     - -433.9
     - over 20,000 places, 2,906 edges short of tracks
   * - write side alone (4 threads)
     - -58.3
     - -52.8
     - -105.3
     - 2,966 places, 1 edge short of tracks

With every unit of the ROB fenced where the plan puts it, timing nearly
closed at placement, but the band could not carry the wires: the four
banks' 512-bit retire data and the 512-bit crossbar line all cross it, and
the channels hold the RAM pins as well as the bank logic. Fencing the banks
alone was worse still. Fencing only the write master and the AXI write port
into the east region, beside their pins, gave the least overflow and the
best slack after the tree, so the flow keeps that fence alone.

RTL timing fixes
----------------

Commit ``f9bea9e`` shortened the write buffer's credit, a bank's retire
flag, the W and AW ready inputs and the ready query (see its message). It
grew synthesis from 86,991 to 89,154 cells. Placement moves by tens of ps
with any change of the netlist, so its effect shows only with the fence:

.. list-table::
   :header-rows: 1

   * - Netlist ``f9bea9e``
     - Placed
     - After the tree
     - Global route
     - Hold
     - Overflow
   * - no fence
     - -76.4
     - -150.1
     - -222.5
     - +7.7
     - 10,268 places
   * - write-side fence
     - -61.7
     - -1.3
     - -42.7
     - -3.5
     - 9,089 places

The placed figure misses the -36 ps target of the trial netlist with both
netlists of ``f9bea9e``. Its worst paths are the W ready input into the W
offer register and a bank's ready select from its local query row.

Detailed routing
----------------

Without the fence, the netlist of ``f9bea9e`` routed in 14 rounds of the
router to 255 markers, 167 of them shorts on M6 over the RAM pins of the
middle pairs, and stopped there because the count no longer fell.
Extraction then refused the layout (289 faults). Routing only the 305 nets
of the markers again raised the count to 464; starting the router again on
its own wires with another seed lowered it to 165, and a second start left
it at 165. With the write-side fence the router stopped at 327 markers,
251 of them on M6 and gathered in and over the channel of the middle pair
in both rows, where the bank logic and repair buffers shared the channel
with the RAM pins' routes.

Soft blockages over the eight channels keep the placer's cells out of them.
That run is the first full pass:

.. list-table::
   :header-rows: 1

   * - Stage (flow of ``a37db34``, RTL of ``f9bea9e``)
     - Setup
     - Hold
     - Other
   * - placement
     - 0.0 ps (TNS 0)
     - not timed
     - 89,154 cells synthesized
   * - clock tree
     - +6.7 ps
     - +9.8 ps
     - 3,262 cells added by repair
   * - global route
     - -4.6 ps (TNS -4.6)
     - +10.0 ps
     - 2,056 congested places, no gcell edge short of tracks
   * - detailed route
     - +3.9 ps (extracted)
     - +7.7 ps
     - 0 markers after 5 rounds (175 s), repair stage idle
   * - final views
     - +3.9 ps
     - +7.7 ps
     - 949,625 fillers, GDS, SPEF, netlist, SDC per mode

The flow gate passes with the global-route slack and overflow listed in
``signoff/pending``. A second run of the same flow, after the route stage
learned to read its SPEF back, wrote a final DEF identical to the first.
The slack in this table is the flow's own, from one extraction shared by
all corners; sign-off's figures follow.

Sign-off
--------

One whole ``signoff`` run (four jobs, 8,276 s beside other runs) judged the
layout of ``a37db34`` and ended in SIGNOFF FAIL. Its lines, as it printed
them, in short:

.. code-block:: text

   PASS  lock, size, design, grid, bench, equiv, lvs, coverage, crossings,
         placement, gatesim, mutants, parasitics, slack (39 of 39), corners,
         power, macros, exceptions, clocks (16 of 16), sdc, constrained,
         ir, routing
   FAIL  structure    fail constant_output: 36 constant outputs not listed
                      fail unread_input: axw_bid[6], axw_bid[7]
   FAIL  rtl          fail macros: only in the final netlist:
                      u_rob.g_bank[0..3].u_bank.u_mask_ram.u_ram (fakeram7_256x32)
   FAIL  drc          fail rule/V7.M7.EN.1: 48 of 'Min. enclosure of V7 by M7
                      on at least two opposite sides : 11nm' at (53.14, 219.54) ...
   FAIL  electrical   fail slew/func/SS: 290 pins over; worst rebuffer1034/A
                      0.5737 ns (at most 0.32)
                      fail port_buffers: 508 ports meet logic with no buffer
   OPEN  goals        bench_read_lines_per_cycle 0.931, bench_write_lines_per_cycle 0.93
   ERROR record       runs/signoff.csv has no row for bowdene_dma
   figures: setup_slack_ns=0.009041 hold_slack_ns=0.003512 power_mw=163.24
            ir_drop VDD 1.245 %, VSS 1.21 %; clock_latency_ns=0.3237 clock_skew_ns=0.04675

- The constant outputs are the fixed AXI size, burst type, low address bits
  and upper length bits of whole-line bursts, and the upper write-ID bits,
  and the unread inputs the upper B-ID bits. They are now listed under
  ``[[allow]]`` with that reason, and structure passes on ``23a8a4c``.
- The mask RAMs are a real fault of the RTL: the write master forms the W
  strobes from the range ends and never reads the stored masks, so the RAMs'
  read data reaches no output and sign-off's reading of the RTL drops them.
  The specification says the strobes come from the stored masks. That RTL
  change is open.
- The M7 straps ended under the top M8 strap, 4 nm past its last row of V7
  cuts. They now run to the die's edge.
- The slew misses sat on long repair nets and scan-enable pins, and no port
  had a buffer. Placement now buffers every port, and design repair keeps a
  20% margin at placement and at global route.

The partial run on the layout of ``23a8a4c`` (structure, electrical,
slack, clocks, DRC, routing, placement) passed structure, placement and DRC,
and showed what the fixes cost:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 210 pins over; worst
                      u_rob.u_rd_return.g_bank[1].full[1]$_DFF_P_/SE 0.4733 ns
   FAIL  slack        fail hold/func/FF: -0.001123 ns, axr_rdata[396] to
                      u_axi_rd_port.rbeat_data[396]$_DFF_P_/D; 1 of 69941 endpoints

The ports are all buffered now, and the remaining slew misses sit on the
scan enable pins at the ends of the ``scan_en`` tree. The port buffer on
``axr_rdata[396]`` moved its hold by a few ps, which the flow's own
extraction still read as +2.8 ps. Both are listed in ``signoff/pending``.

The mutant check passed with three survivors noted (a stuck
``~dst_outstanding`` in ``cdc_handshake``, a stuck bit of one line word in
a bank, and an inverted hit term in the write buffer); each wants a sharper
test. The run was not made with ``--record``, so ``runs/signoff.csv`` holds
no row for it yet.

Our own checks on the layout of ``a37db34``:

.. code-block:: text

   clock_layers 0 violations (447 clock nets held to M5-M7)
   padding 0 violations (64277 padded cells)
   reserved_tracks 0 violations
   func slow: insertion clk_core 384.3 ps, skew 49.5 ps, 32189 of 32189 sinks timed: FAIL
   func typical: insertion clk_core 303.5 ps, skew 39.2 ps: pass
   func fast: insertion clk_core 265.1 ps, skew 41.2 ps: pass
   equiv: build/bowdene_dma/6_final.v is equivalent to the RTL
   SCAN PASS: 32 chains, each checked over at least 256 shifts after filling
   RESET PASS: 8 control outputs known over 256 core cycles after reset

The insertion delay at SS misses 380 ps by 4.3 ps with the 5% late derate
in; without it the tree's own latency is about 366 ps.
