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
and test the block. The figures are from the layout of commit ``ff98028``,
built with the flow of that commit on the frozen outline. Each figure
names its source:

- *flow*: the final DEF of that layout and the logs of its flow.
- *sign-off*: the whole ``signoff`` run (``make signoff`` with
  ``SIGNOFF_ARGS=--record``) on a clean checkout of ``c65d124``, whose
  flow inputs are those of ``ff98028`` and whose layout is the same.
- *check-clock*: ``make check-clock`` on that layout, as the same
  ``make signoff`` ran it.
- *hand-off*: ``make handoff`` and ``make check-handoff`` on that layout,
  as the same ``make signoff`` ran them (reports in
  ``build/bowdene_dma/handoff/reports/``).

The sign-off command of that run ended with ``SIGNOFF FAIL`` on its
electrical check alone, and its figures are recorded in
``runs/signoff.csv``. At SS in both modes four pins of one net exceed the
slew limit of 0.32 ns, on two gates in bank 1's RAM wrappers, the worst at
0.3232 ns (``u_rob.g_bank[1].u_bank.g_ram[3].u_ram._319_/A2`` and
``/A3``). The eco stage of ``342a584`` puts one buffer near those loads;
on that layout ``signoff run --only electrical,slack`` passes (worst slew
0.298 ns), and no other figure of these notes has been taken on it. Of the project's own checks that
``make signoff`` runs after it, ``make check-clock`` failed (see Clocks),
and ``make check-rules``, ``make check-handoff`` and the others passed, so
``make signoff`` exited with an error. No figure of an earlier layout
stands in for one of this layout.

Views
-----

``make handoff`` builds every view from the final database into
``build/bowdene_dma/handoff/``, and ``make check-handoff`` checks them.
``make signoff`` runs both. Their build and check times on the layout of
``ff98028`` are not given here.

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

The project's SDC sources a helper of the sign-off installation to place
the port delays at the mean clock arrival. The hand-off SDC does not. It is
written by ``flow/handoff_sdc.tcl``, which evaluates the helper on the
final layout with SS, TT and FF loaded and writes the register clock pin
that it picks, with the mean arrivals as a comment. The script then reads
the written SDC alone and requires the same worst setup and hold slack as
the project's SDC. On the layout of ``ff98028`` both give +8.868 and
+9.697 ps in functional mode over the three corners (hand-off,
``reports/sdc_func.txt``).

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
``ff98028`` has exactly that size in its final DEF (flow) and in the
abstract (hand-off).

Pins
----

The table counts the signal pins by edge, interface and layer. It is
printed by ``scripts/pin_table.py`` from the final DEF of ``ff98028``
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
     - 450
     - 0
     - 157
     - 0
     - 64.908 to 185.196
   * - south
     - register port
     - 0
     - 63
     - 0
     - 14
     - 44.556 to 62.028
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
     - 58.956 to 171.996
   * - east
     - AXI write
     - 529
     - 0
     - 144
     - 0
     - 0.780 to 221.580

Pin shapes reach from the die edge into the block: 0.084 x 0.024 um on M4,
0.069 x 0.032 um on M6, 0.024 um wide and 0.084 or 0.096 um deep on M5,
and 0.032 x 0.069 um on M7. ``clk_core`` enters on M5 at x = 170.460 um
and ``clk_reg`` at x = 58.956 um. Both are ``USE SIGNAL`` in the abstract,
as in the DEF. ``scan_en`` (x = 171.468 um) and ``test_mode``
(x = 171.996 um) sit beside ``clk_core``.

Reserved tracks
---------------

Every fourth M6 track (``y = 0.016 + 0.256 k`` um) and every fourth M7
track (``x = 0.016 + 0.256 k`` um), counted from the block origin, belongs
to the chip (plan, Reserved tracks). No block shape comes within 0.048 um
of such a centre line if it is of minimum width, or within 0.088 um if it
is wider. The layout is held to this by ``make check-rules``, which finds
no shape in a keep-out on the layout of ``ff98028`` (``make signoff``,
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
``ff98028`` it passes, with 1,427 signal pins and 3,145 obstruction
rectangles (hand-off).

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide, ``VDD`` and
``VSS`` alternating at 2.8 um, so 5.6 um for each rail. M8 runs east-west
(39 straps a rail) and M9 north-south (63 straps a rail) in the final DEF
of ``ff98028`` (flow). Both are ``VDD`` and ``VSS`` pins in the abstract.

Sign-off assumes the chip's bumps on a 40 um grid over the block, ``VDD``
and ``VSS`` in a checkerboard, at ``x = 20 + 40 i``, ``y = 20 + 40 j`` um
from the block origin, ``VDD`` where ``i + j`` is even. Each bump is a 16 um
pad that lands on its rail's M9 straps, and each rail is fed only there, at
four points 4 um apart along each strap under a pad. The points are
written by the power grid stage and copied into
``signoff/bowdene_dma.toml`` by ``scripts/power_sources.py``; they follow
the outline.

The static drop may be 3% of 0.63 V (18.9 mV) on each rail, shared between
the block and the chip grid, since their drops add. The block's own drop
below is from the sign-off run, and so is the split that follows from it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop (sign-off)
     - Left for the chip grid
   * - ``VDD``
     - 1.28% (8.1 mV)
     - 1.72% (10.8 mV)
   * - ``VSS``
     - 1.22% (7.7 mV)
     - 1.78% (11.2 mV)

The block draws 180.1 mW on the sign-off workload at SS (sign-off). The
report of that run does not split off the SRAMs' share. The SRAM power is
what their views and the specification's macro figures state, so the drop
and the power are estimates.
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
driver replaces. The table gives them for the layout of ``ff98028``
(hand-off).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, all registers
     - Port registers
     - Port skew (largest offset from the mean)
   * - ``clk_core``
     - SS
     - 306.3 ps
     - 1,339, 297.0 to 330.1 ps
     - 23.8 ps
   * - ``clk_core``
     - TT
     - 242.2 ps
     - 234.8 to 258.8 ps
     - 16.6 ps
   * - ``clk_core``
     - FF
     - 208.7 ps
     - 200.3 to 223.2 ps
     - 14.4 ps
   * - ``clk_reg``
     - SS
     - 139.4 ps
     - 85, 136.6 to 140.7 ps
     - 2.8 ps
   * - ``clk_reg``
     - TT
     - 108.4 ps
     - 105.4 to 108.9 ps
     - 2.9 ps
   * - ``clk_reg``
     - FF
     - 92.1 ps
     - 88.7 to 92.5 ps
     - 3.4 ps

Sign-off measures the same port skew at SS in functional mode. It reads
21.1 ps against a limit of 35.7 ps over 1,333 ``clk_core`` port registers,
with a mean of 321.5 ps that includes the SDC's port driver, and 2.7 ps
over 79 ``clk_reg`` port registers (sign-off). Its worst clock slew is
51.5 ps against 60 ps, at TT. The timing models carry the tree as
clock-tree-path arcs, earliest and latest. Their values on the layout of
``ff98028`` are not given here.

The next table gives the latest sink and the skew over every sink, SRAM
clock pins included, with the late derate in, on the layout of ``ff98028``
(check-clock, limits 380 and 60 ps). ``make check-clock`` fails on this
layout, because the latest ``clk_core`` sink at SS in functional mode
arrives at 385.6 ps (``u_rob.g_bank[2].u_bank.g_out[0].data_n[85]``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - func
     - ``clk_core``
     - 385.6 ps (over), skew 52.7 ps
     - 303.2 ps, 43.3 ps
     - 265.1 ps, 44.4 ps
   * - func
     - ``clk_reg``
     - 178.7 ps, 5.7 ps
     - 134.8 ps, 5.3 ps
     - 111.9 ps, 5.8 ps
   * - shift
     - ``clk_core``
     - 368.4 ps, 33.9 ps
     - 287.8 ps, 23.9 ps
     - 245.1 ps, 18.9 ps
   * - shift
     - ``clk_reg``
     - 175.2 ps, 2.2 ps
     - 131.7 ps, 1.9 ps
     - 108.7 ps, 2.1 ps

In shift mode the timer passes no edge through a clock gate whose test
enable is held at 1, so the shift figures cover only the registers with no
gate above them (584 on ``clk_core``, 24 on ``clk_reg``). ``clk_core``
and ``clk_reg`` are asynchronous, and every path between them is held
inside the block.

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
     - +51.5, +13.1 ps
     - +112.5, +32.3 ps
   * - AXI write (``axw_``)
     - ``clk_core``
     - 370 ps
     - +16.8, +17.5 ps
     - +19.7, +25.6 ps
   * - register port (``reg_``)
     - ``clk_reg``
     - 1.8 ns
     - +1,886.8, +16.8 ps
     - +1,866.1, +39.7 ps
   * - scan, in functional mode
     - its chain's clock
     - 300 ps (1.8 ns on chains 30 and 31)
     - +58.3, +14.5 ps
     - +33.1, +29.0 ps

The slack is the worst over SS, TT and FF with the hand-off SDC on the
layout of ``ff98028`` (hand-off, ``reports/ports_func.txt``). In shift
mode every port has 3.0 ns of the 10 ns period. Over every path, mode
and corner the sign-off run reads +17.3 ps of setup and +7.8 ps of hold
(sign-off).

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
of ``ff98028`` all 5,536 arcs of each corner agree, the largest difference
0.63 ps (SS), 0.48 ps (TT) and 0.37 ps (FF), all on clock-to-output
(hand-off). On the layout of ``7bfe7eb``, where the SS
model had been timed with the FF corner, it found 5,437 arcs off.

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
``ff98028`` (flow, placement log).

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
only an inverted output, so a chain may invert; ``make scan-sim`` traces
each chain's length and polarity from the netlist and shifts through all
32. The reset synchronizer flops are outside the chains. ``scan_en`` and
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
``7bfe7eb``, so the models' port arcs rest on the SRAM views only through
the clock tree's load. The hand-off does not report this, so it is open
for the layout of ``ff98028``.

Open items
----------

- The abstract carries no antenna data for the pins.
- Capture mode is not timed.
- The view build times and the models' clock-tree-path arcs of the layout
  of ``ff98028`` are not yet given.

- ``make check-clock`` fails on the latest ``clk_core`` sink at SS
  (385.6 ps against 380 ps).
- Sign-off fails on slew at four pins inside one ROB data RAM's wrapper.
