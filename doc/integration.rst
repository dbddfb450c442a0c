Bowdene-DMA integration notes
=============================

The chip takes Bowdene-DMA as a hard macro, eight times over, one copy
beside each pair of HBM3 channels. Each copy is the same flat layout, with
its AXI read master on the west edge toward the HBM fabric, its AXI write
master on the east edge toward the scratchpad fabric, and the register
port, clocks, resets and scan on the south edge. The chip's global nets
cross the block on every fourth M6 and M7 track, and the chip feeds its
supplies from bumps onto the block's M9 straps.

These notes give what the chip needs to place, route, power, clock, time
and test the block. The figures are from the layout of commit ``83e597e``,
built with the flow of that commit on the frozen outline. Each figure
names its source:

- *flow*: the final DEF of that layout and the logs and reports of its
  flow.
- *sign-off*: the whole ``signoff`` run (``make signoff`` with
  ``SIGNOFF_ARGS=--record``) on a clean checkout of ``7be0c77``. That
  commit adds only documents and the list of pending items to
  ``83e597e``. The flow results of ``83e597e`` were copied into the
  checkout and no flow stage ran again, so the layout is the same.
- *check-clock*: ``make check-clock`` on that layout, as the same
  ``make signoff`` ran it (``logs/check_clock.log``).
- *hand-off*: ``make handoff`` and ``make check-handoff`` on that layout,
  as the same ``make signoff`` ran them (reports in
  ``build/bowdene_dma/handoff/reports/``, logs in
  ``build/bowdene_dma/logs/``).

The sign-off command of that run ended with ``SIGNOFF PASS``. Its 28
checks passed, and six do not apply to the block (frozen, antenna,
rebuilt, levels, faults and record). The run wrote its 24 recorded figures
to ``runs/signoff.csv`` of that checkout. The project's own checks that
``make signoff`` runs after it passed as well, so ``make signoff`` ended
without an error:

- ``make check-rules``, ``make check-clock`` and ``make check-vt``
- ``make equiv``, ``make scan-sim`` and ``make reset-sim`` on the final
  netlist
- ``make check-handoff``, after ``make handoff``
- ``make test-resets``, and ``make test-streams`` at ``NUM_STREAMS`` 12

The layout meets the slew limit of 0.32 ns and the limit of 380 ps on the
latest clock sink. The worst slew is 0.267 ns at SS
(``u_axi_rd_port.rbeat_data[325]$_DFF_P_/D``, sign-off), and the latest
sink is at 348.8 ps (see Clocks). No figure of an earlier layout stands in
for one of this layout.

On this layout the eco stage found no router markers. Two pins of one net
were over the slew limit after routing, the worst at 0.334 ns
(``u_axi_rd_port.rbeat_data[13]$_DFF_P_/D``). Their driver was swapped to
its SLVT variant, which left the worst pin of the stage's report at
0.300 ns. The latest clock sink read 348.9 ps against the stage's own
target of 370 ps, so no clock cell was upsized and no slew buffer was
added (flow, ``logs/5_3_eco.log`` and ``reports/5_3_eco_slew*.rpt``).

Views
-----

``make handoff`` builds every view from the final database into
``build/bowdene_dma/handoff/``, and ``make check-handoff`` checks them.
``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bowdene_dma.gds``
     - the filled, merged layout that sign-off reads (the SRAMs are empty
       cells, as in the kit)
   * - ``bowdene_dma.lef``
     - the abstract: outline, signal pins, supply pins and obstructions
   * - ``bowdene_dma.v``
     - final netlist without fill and tap cells
   * - ``bowdene_dma_physical.v``
     - final netlist with every cell and the supply connections
   * - ``bowdene_dma_func.sdc``, ``bowdene_dma_shift.sdc``
     - constraints of each mode, with the port delays' reference pins
       resolved on the final layout
   * - ``bowdene_dma_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the block in functional mode at each corner
   * - ``bowdene_dma_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics at each corner (ASAP7 has one set of extraction rules,
       so the three hold the same values)

In the sign-off run each view was built in a session of its own, one after
another. The times below are the gaps between the file times of the views,
reports and logs, so they hold to about a second (hand-off). The views
took 86 s in all after the copy of the GDS, and the checks 16 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract and both netlists
     - 3 s
   * - functional SDC, its port report and its check
     - 30 s
   * - shift SDC, its port report and its check
     - 29 s
   * - timing model and SPEF copy, each corner
     - 8 s
   * - abstract check
     - 1 s
   * - timing model check, each corner
     - 5 s

The project's SDC sources a helper of the sign-off installation to place
the port delays at the mean clock arrival. The hand-off SDC does not. It is
written by ``flow/handoff_sdc.tcl``, which evaluates the helper on the
final layout with SS, TT and FF loaded and writes the register clock pin
that it picks, with the mean arrivals as a comment. The script then reads
the written SDC alone and requires the same worst setup and hold slack as
the project's SDC. On the layout of ``83e597e`` both give +18.004 ps
of setup and +7.942 ps of hold slack in functional mode over the three
corners, and +480.834 and +7.942 ps in shift mode (hand-off,
``reports/sdc_func.txt`` and ``reports/sdc_shift.txt``).

Each timing model is written in a session with only its own corner loaded,
from the hand-off SDC without ``set_driving_cell``, so that no arc counts
the port driver.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - size (LEF ``SIZE``)
     - 355.840 x 222.464 um, origin at the lower-left corner
   * - grid
     - both sides are whole multiples of 0.256 um (1,390 x 869)
   * - orientation
     - R0; the abstract declares no symmetry

Each copy's origin must sit on a multiple of 0.256 um in both axes, so that
the block's reserved tracks fall on the chip's. A mirrored copy moves them:
mirrored about the y axis its reserved M7 tracks line up only if its origin
x is 0.032 um past a multiple of 0.256 um, and the same holds for y and M6
about the x axis. We have not checked the other layers' tracks for that
case, so we advise R0 placement.

The specification freezes the outline at 355.840 x 222.464 um (plan,
RTL freeze). The flow fixes the die at that outline, and the layout of
``83e597e`` has exactly that size in its final DEF (flow). The abstract has
the same size (hand-off).

The core is 351.486 x 217.890 um (76,585 um2), and the 23 SRAMs take
26,155 um2 of it. The outline was frozen for a utilization of 58% with the
cells of that time (18,296 um2). The netlist of ``83e597e`` with its scan
flops starts at 60.9% (20,511 um2 of standard cells, tap and end cells
aside). The buffers and resizing of placement, clock tree and routing add
the rest. The table counts the standard cells, the SRAMs and the tap and
end cells against the core (flow, ``logs/2_1_floorplan.log``,
``logs/check_floorplan.log`` and the utilization that each stage's log
prints after legalization).

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Utilization
   * - placed
     - 21,544 um2
     - 62.9%
   * - clock tree
     - 22,876 um2
     - 64.6%
   * - routed
     - 23,326 um2
     - 65.2%

Sign-off counts 23,332 um2 of standard cells on the final layout and
reports a utilization of 65.0% (sign-off).

Pins
----

The table counts the 1,427 signal pins by edge, interface and layer. It is
printed by ``scripts/pin_table.py`` from the final DEF of ``83e597e``
(``--buses`` gives a row for each bus). Positions run from the die origin
along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - M4
     - M5
     - M6
     - M7
     - Along the edge (um)
   * - west
     - AXI read
     - 445
     - 0
     - 162
     - 0
     - 58.668 to 160.716
   * - south
     - register port
     - 0
     - 60
     - 0
     - 17
     - 44.844 to 61.840
   * - south
     - scan
     - 0
     - 63
     - 0
     - 2
     - 36.492 to 350.220
   * - south
     - clocks, resets, test
     - 0
     - 5
     - 0
     - 0
     - 60.108 to 171.996
   * - east
     - AXI write
     - 518
     - 0
     - 155
     - 0
     - 0.780 to 221.580

Pin shapes reach from the die edge into the block: 0.084 x 0.024 um on M4,
0.069 x 0.032 um on M6, 0.024 um wide and 0.084 or 0.096 um deep on M5,
and 0.032 x 0.069 um on M7. ``clk_core`` enters on M5 at x = 170.460 um
and ``clk_reg`` at x = 60.108 um. Both are ``USE SIGNAL`` in the abstract,
as in the DEF. ``scan_en`` (x = 171.468 um) and ``test_mode``
(x = 171.996 um) sit beside ``clk_core``.

Reserved tracks
---------------

Every fourth M6 track (``y = 0.016 + 0.256 k`` um) and every fourth M7
track (``x = 0.016 + 0.256 k`` um), counted from the block origin, belongs
to the chip (plan, Reserved tracks). No block shape comes within 0.048 um
of such a centre line if it is of minimum width, or within 0.088 um if it
is wider. The flow blocks every reserved track for routing. On the placed
layout of ``83e597e``, ``make check-floorplan`` finds all 869 reserved M6
tracks and all 1,390 reserved M7 tracks blocked, and every M6 and M7 shape
clear of them (flow, ``logs/check_floorplan.log``). The final layout is
held to the rule by ``make check-rules``, which finds no shape in a
keep-out on the final layout of ``83e597e``. It also passes the clock
nets' layers and the cell padding there (``make signoff``,
``logs/check_rules.log``).

The abstract keeps the same keep-outs over the whole block:

- M6 and M7 are obstructed only in strips between reserved tracks,
  0.088 um clear of each centre line, which leaves strips 0.080 um wide.
- M1 to M5 are obstructed over the whole outline.
- On every layer the obstruction stops 0.072 um short of each pin shape.
- M8 and M9 carry only the supply pins. The abstract has no cut-layer
  obstructions.

A chip wire of minimum width on a reserved track therefore has the kit's
spacing to everything in the block. Chip nets should change layer outside
the outline: a via between a reserved M6 and a reserved M7 track inside
the outline is not cleared against the block's own V6 cuts.

``scripts/check_lef.py`` checks the abstract against the final DEF: the
size, every signal pin's name, direction, layer and shapes, the supply
pins on M8 and M9, no obstruction or pin shape within a reserved track's
keep-out, and obstructions that cover M1 to M7 elsewhere. On the layout of
``83e597e`` it passes, with 1,427 signal pins and 3,096 obstruction
rectangles (hand-off, ``logs/check_lef.log``).

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide, ``VDD`` and
``VSS`` alternating at 2.8 um, so 5.6 um for each rail. M8 runs east-west
(39 straps a rail) and M9 north-south (63 straps a rail) in the final DEF
of ``83e597e`` (flow). Both are ``VDD`` and ``VSS`` pins in the abstract,
on M8 and M9 only (hand-off).

Sign-off assumes the chip's bumps on a 40 um grid over the block, ``VDD``
and ``VSS`` in a checkerboard, at ``x = 20 + 40 i``, ``y = 20 + 40 j`` um
from the block origin, ``VDD`` where ``i + j`` is even. Each bump is a 16 um
pad that lands on its rail's M9 straps, and each rail is fed only there, at
four points 4 um apart along each strap under a pad. The points are
written by the power grid stage and copied into
``signoff/bowdene_dma.toml`` by ``scripts/power_sources.py``. They follow
the outline, and for this one they are 278 points on ``VDD`` and 282 on
``VSS`` (sign-off).

The static drop may be 3% of 0.63 V (18.9 mV) on each rail, shared between
the block and the chip grid, since their drops add. The block's own drop
below is from the sign-off run, and so is the split that follows from it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop (sign-off)
     - Left for the chip grid
   * - ``VDD``
     - 1.33% (8.4 mV)
     - 1.67% (10.5 mV)
   * - ``VSS``
     - 1.25% (7.9 mV)
     - 1.75% (11.0 mV)

Both worst drops are at the return path's tag RAMs
(``u_rob.u_rd_return.u_tag_ram0.u_ram`` on ``VDD``, ``u_tag_ram1.u_ram``
on ``VSS``). The block draws 177.9 mW on the sign-off workload at SS, of
which the SRAMs take 123.7 mW (sign-off, the figures ``power_mw`` and
``macro_power_mw`` of its report). The SRAM power is what their views and
the specification's macro figures state, so the drop and the power are
estimates.

The drop holds only with the bumps as assumed: with fewer bumps over the
block, or bumps off the straps, the block's share grows.

Clocks
------

The neighbours' port flops are balanced against the mean clock arrival at
the block's port registers, which is also where the port budgets count
from. The hand-off writes, for each clock and corner, the mean arrival over
all registers, the number of port registers, their spread and the largest
offset from the mean, in functional mode (``reports/clock_CORNER.txt``).
It takes the arrival at each register clock pin midway between early and
late, and leaves out the SDC's port driver, which the chip's own clock
driver replaces. The table gives them for the layout of ``83e597e``
(hand-off, ``reports/clock_ss.txt`` and the other corners'). The means
are over 37,130 ``clk_core`` and 683 ``clk_reg`` registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, all registers
     - Port registers
     - Port skew (largest offset from the mean)
   * - ``clk_core``
     - SS
     - 284.1 ps
     - 1,336, 272.0 to 295.1 ps
     - 12.1 ps
   * - ``clk_core``
     - TT
     - 226.2 ps
     - 215.4 to 235.5 ps
     - 10.8 ps
   * - ``clk_core``
     - FF
     - 196.3 ps
     - 186.4 to 204.6 ps
     - 10.0 ps
   * - ``clk_reg``
     - SS
     - 132.8 ps
     - 84, 131.4 to 136.9 ps
     - 4.1 ps
   * - ``clk_reg``
     - TT
     - 103.4 ps
     - 101.7 to 106.0 ps
     - 2.6 ps
   * - ``clk_reg``
     - FF
     - 88.1 ps
     - 86.1 to 90.0 ps
     - 2.0 ps

Sign-off measures the same port skew at SS in functional mode. It reads
12.3 ps against a limit of 35.7 ps over 1,330 ``clk_core`` port registers,
with a mean of 298.3 ps that includes the SDC's port driver, and 3.8 ps
over 78 ``clk_reg`` port registers (sign-off). Its worst clock slew is
33.6 ps against 60 ps, at TT.

The timing models carry the tree as clock-tree-path arcs, earliest and
latest. The table gives their rising values at an input transition of
0 ps. At the largest transition of the models' tables (about 317 ps on
``clk_reg`` and 319 ps on ``clk_core``) each arc is about 31 ps later at
SS, 22 ps at TT and 17 ps at FF (hand-off, ``bowdene_dma_ss.lib`` and the
other corners').

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
   * - ``clk_core``
     - SS
     - 264.0 ps
     - 316.6 ps
   * - ``clk_core``
     - TT
     - 209.7 ps
     - 252.2 ps
   * - ``clk_core``
     - FF
     - 181.4 ps
     - 218.8 ps
   * - ``clk_reg``
     - SS
     - 126.3 ps
     - 141.0 ps
   * - ``clk_reg``
     - TT
     - 98.6 ps
     - 108.9 ps
   * - ``clk_reg``
     - FF
     - 83.9 ps
     - 92.4 ps

The next table gives the latest sink and the skew over every sink, SRAM
clock pins included, with the late derate in, on the layout of ``83e597e``
(check-clock, limits 380 and 60 ps). ``make check-clock`` passes on this
layout. The latest ``clk_core`` sink at SS in functional mode arrives at
348.8 ps (``u_rob.g_bank[0].u_bank.g_out[0].data_n[27]``), 31.2 ps inside
the limit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - func
     - ``clk_core``
     - 348.8 ps, skew 39.2 ps
     - 275.6 ps, 33.3 ps
     - 237.2 ps, 30.1 ps
   * - func
     - ``clk_reg``
     - 176.3 ps, 6.9 ps
     - 131.9 ps, 4.8 ps
     - 108.8 ps, 4.4 ps
   * - shift
     - ``clk_core``
     - 332.5 ps, 19.0 ps
     - 261.1 ps, 14.9 ps
     - 224.2 ps, 13.0 ps
   * - shift
     - ``clk_reg``
     - 171.7 ps, 1.2 ps
     - 128.9 ps, 0.9 ps
     - 106.2 ps, 0.8 ps

In shift mode the timer passes no edge through a clock gate whose test
enable is held at 1, so the shift figures cover only the registers with no
gate above them (584 of 37,130 on ``clk_core`` and 24 of 683 on
``clk_reg``, check-clock). ``clk_core`` and ``clk_reg`` are asynchronous,
and every path between them is held inside the block.

Port budgets
------------

Every AXI and register signal is registered at the port. Input and output
delays count from the register clock pin nearest the mean arrival (the
reference pin in the hand-off SDC), with a ``BUFx2_ASAP7_75t_R`` driving
each input and 4 fF on each output. Hold is checked against a minimum delay
of 0 on both sides.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget, in and out
     - Worst slack in (setup, hold)
     - Worst slack out (setup, hold)
   * - AXI read (``axr_``)
     - ``clk_core``
     - 300 ps
     - +46.2, +7.9 ps
     - +89.9, +20.9 ps
   * - AXI write (``axw_``)
     - ``clk_core``
     - 370 ps
     - +19.3, +16.9 ps
     - +35.3, +32.8 ps
   * - register port (``reg_``)
     - ``clk_reg``
     - 1.8 ns
     - +1,890.7, +15.0 ps
     - +1,871.1, +42.8 ps
   * - scan, in functional mode
     - its chain's clock
     - 300 ps (1.8 ns on chains 30 and 31)
     - +70.2, +9.0 ps
     - +72.7, +34.9 ps

The slack is the worst over SS, TT and FF with the hand-off SDC on the
layout of ``83e597e`` (hand-off, ``reports/ports_func.txt``). In shift
mode every port has 3.0 ns of the 10 ns period. Over every path, mode and
corner the sign-off run reads +23.3 ps of setup, from ``axw_wready`` at
SS, and +4.9 ps of hold, from ``axr_rdata[424]`` at FF (sign-off).

The timing models give each port's arcs at each corner: setup and hold
from the capturing clock at every input, and clock-to-output at every
output, as two groups, one with an ``sdf_cond`` for the earliest arrival
and one for the latest. Setup and hold arcs include the block's 5% derate,
since the chip cannot derate inside the block. Clock-to-output arcs carry
none, because the chip's own cell derate applies to them. Neither includes
clock uncertainty. The reset inputs have setup arcs to the reset
synchronizers' recovery checks, which the chip may leave untimed, since both
resets are asynchronous. ``scan_en``, ``test_mode`` and the outputs that
are constant (listed in the sign-off configuration) have no arcs.

``scripts/check_timing_model.tcl`` times the final database at each corner
with that corner's SPEF and compares every setup, hold and clock-to-output
arc of the model with it. It fails on a difference over 1% or 0.5 ps,
whichever is larger, and on an arc that either side lacks. On the layout
of ``83e597e`` all 5,536 arcs of each corner agree (1,224 setup, 1,220
hold, and 1,546 each of earliest and latest clock-to-output). The largest
difference is 0.69 ps (SS), 0.45 ps (TT) and 0.34 ps (FF), all on
clock-to-output (hand-off, ``logs/check_model_ss.log`` and the other
corners'). The check was seen to fail on the layout of ``7bfe7eb``, where
the SS model had been timed with the FF corner: it found 5,437 arcs off.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each
must be held low for at least 32 ns (eight ``clk_reg`` cycles, 45
``clk_core`` cycles) with both clocks running. After power-up both must be
low together for at least 32 ns, because only the combined reset clears
the AXI port layers. A reset alone needs 16 ns to reach every flop that
it clears. The combined reset counts the overlap of the two resets in
``clk_core`` cycles and needs nearly all of the 32 ns, so the margin for
deeper reset trees is a few nanoseconds (plan, Reset lengths).

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_core_n`` alone
     - Abandons every queued and active descriptor. The AXI port layers
       keep running and act on it at the third ``clk_core`` edge after
       ``rst_core_n`` falls, or the fourth when late. AR, AW and W beats
       first offered before that edge are sent as normal transfers. From
       that edge an offered AR, AW or W stays offered until accepted, an
       open W burst is finished with all strobes low, and every R beat and
       B response still owed is accepted and dropped. A new AR waits
       only for the read side's drain and a new AW only for the write
       side's. The register port answers ``PUSH``, ``QUEUED``, ``CPL`` and
       ``POP`` with ``reg_err`` while ``STATUS`` bit 0 is 1.
   * - ``rst_reg_n`` alone
     - Returns the registers to their reset values and lowers ``reg_irq``.
       The core goes on with the queued descriptors.
   * - both together
     - Resets the whole block, the AXI port layers included. The HBM and
       scratchpad fabric ports must be reset while both resets are low
       together, so that they owe and offer nothing when the port layers
       leave their reset.

Both count as together when both are low at once for at least 32 ns, and
as two separate resets when they overlap by at most 26 ns; an overlap in
between must not be used (interface specification, Resets; plan, A core
reset alone, and A register reset alone, and both together). In shift mode
``test_mode`` holds every reset synchronizer output off.

Scan
----

The block has full scan with mux-D flops, 32 chains that never mix clocks.
The lengths are those that the scan stitch step printed for the layout of
``83e597e`` (flow, ``logs/3_place.log``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - 0 to 29
     - ``scan_in[29:0]``, ``scan_out[29:0]``
     - ``clk_core``
     - 1,236 or 1,237 (37,101 in all)
   * - 30, 31
     - ``scan_in[31:30]``, ``scan_out[31:30]``
     - ``clk_reg``
     - 339 and 338

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - 714 ps and 4.0 ns
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz)

A load of the longest chain takes 12.4 us at 100 MHz. The scan flops have
only an inverted output, so a chain may invert. ``make scan-sim`` traces
each chain's length and polarity from the netlist and shifts through all
32. On the final netlist of ``83e597e`` it finds all 37,778 scan flops on
the 32 chains and passes (``make signoff``). The 12 reset synchronizer
flops are outside the chains (flow, ``logs/2_1_floorplan.log``). ``scan_en`` and
``test_mode`` have no input delay in either SDC: the chip must settle them
before the first shift edge. Capture (``test_mode`` at 1, ``scan_en`` at 0)
is not a timed mode of the block.

Estimates
---------

The SRAM views are typical only and serve every corner, with a 10% derate
in place of 5%. The following figures rest on them and are estimates:

- timing of every path into or out of an SRAM, and so the block's internal
  slack at SS and FF;
- the clock figures above at SS and FF, where the SRAM clock pins load the
  tree with their typical capacitance, and the check-clock skew, which
  counts those pins;
- the static drop and the power, which count 4 mW for each 256x128 or
  64x256 macro and 2.5 mW for each 256x32 or 128x64 macro, as the
  requirements assume.

No port path reached an SRAM in a hand-off session at SS on the layout of
``7bfe7eb``, so the models' port arcs rested on the SRAM views only
through the clock tree's load. The hand-off does not report this, so it is
open for the layout of ``83e597e``.

Open items
----------

- The abstract carries no antenna data for the pins.
- Capture mode is not timed.
- Whether a port path of ``83e597e`` reaches an SRAM is not reported.
