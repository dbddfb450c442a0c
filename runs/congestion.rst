Global-route congestion in the band
===================================

Global route of the flow of ``7bfe7eb`` ended over the adjusted capacity in
1,014 places, nearly all in the band between the RAM rows east of its
middle (x from 150 to 275 um), with setup at -46.6 ps on the global routes.
Detailed routing left no marker, and the eco stage closed timing. We looked
for the cause and tried three changes, each judged at global route. Every
run used the same netlist and 4 threads, on the frozen outline (die
355.840 x 222.464 um), which alone moved the figures:

.. code-block:: text

   global route: overflow 1014, setup slack -46.6 ps     present outline
   global route: overflow 1715, setup slack -2.6 ps      frozen outline

The frozen outline is the baseline below. The counts swing with small
changes of placement (from 105 to 1,128 over the flows of the second full
pass), so only a large change tells.

Where the tracks go
-------------------

We wrote the global router's usage and capacity for each gcell
(0.57 um) and layer, and its guides for each net. In the band (x 100 to
290 um, y 86 to 136 um) the three horizontal layers are full, and M6 holds
most of the overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use of capacity in the band
     - Gcells over capacity
   * - M2
     - 96%
     - 247
   * - M3
     - 86%
     - 97
   * - M4
     - 97%
     - 272
   * - M5
     - 79%
     - 148
   * - M6
     - 96%
     - 754
   * - M7
     - 75%
     - 127

Use counts every blocked track as used. An M6 gcell has 8.9 tracks. The
reserved tracks take 2.2 of them (one in four) and the minimum-width straps
0.56 (two tracks in 32), which leaves 6.1, and the 0.1 adjustment leaves
5.5. M4 keeps 9.5 of its 11.9 tracks, so M6 gives the band little more than
half of M4's through-capacity.

The cells in the band are mostly not tied to the RAM pins:

- The write buffer (12,900 cells, 2,390 um2) lies along the whole band from
  x = 50 to 300 um. With its repair buffers it is half of the cell area in
  the band (1,670 of 3,280 um2). The west region is full (75% cell density,
  against 35% in the band), and the buffer lies between its input from the
  return path and its two drain ports. Port 0 serves the RAMs of banks 0
  and 2, port 1 those of banks 1 and 3.
- The retire output registers of all four banks (2,180 flops) sit in the
  band, mostly at its east end (x 250 to 290 um), pulled toward the write
  master.
- Each bank's line state sits in the west region, beside the return path,
  the allocator and the completion tracker, with which it shares a few
  hundred nets, against about 20 control nets to its own RAM-side logic.
  That placement is right.

By the global routes' guides, horizontal use in the east half of the band (x 193 to 284
um) falls into these classes:

.. list-table::
   :header-rows: 1

   * - Nets
     - Share of horizontal use
     - Share of M6 use
   * - RAM data of banks 0 and 2 on its way to the retire registers and on
       to the write master
     - 34%
     - 40%
   * - the write buffer's own nets
     - 20%
     - 17%
   * - RAM data of banks 1 and 3 to their retire registers
     - 15%
     - 16%
   * - return-path line data to the RAMs of banks 1 and 3
     - 7%
     - 8%
   * - write-buffer port 1 to the RAMs of banks 1 and 3
     - 4%
     - 4%

The nets through the overflowing gcell edges east of x = 200 um give the
same picture: the write buffer's own nets are the largest class (15%),
then the return-path data to banks 1 and 3 (11%), and the banks' RAM and
retire data make about 45% together. The overflow stands in columns at the
channels over the full height of the band: x 204 to 228 um and 240 to 280
um at the east pairs, and x 160 to 180 um in the west half. In the column
at x = 206 to 226 um, M3 and M5 have under one free track a gcell, against
two to four elsewhere, because the line data and the write data reach the
RAMs of both rows at the same channel and cross the band upright.

The order of the banks gives nothing here. The floorplan check holds the
rows to banks 0 and 1 in the north and 2 and 3 in the south, each from west
to east. The line data reaches every bank, the retire data of the two west
banks crosses the middle to the write master whatever their order, and the
buffer's drain ports already serve one half each.

Attempts
--------

Slack is in ps at the slow corner in functional mode, TNS in ps, and the
global-route figures are those after the repair there.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - Global route, before repair
     - Global route
     - TNS
     - Hold
     - Overflow
   * - frozen outline, no change
     - +3.0
     - +5.3
     - -377.9
     - -2.6
     - -2.8
     - +14.8
     - 1,715 places
   * - 1, write buffer held west of the middle
     - +4.0
     - -46.4
     - -460.9
     - -124.1
     - -10,292.0
     - +13.9
     - 11,470 places
   * - 2, east half of the band kept for RAM-side logic
     - +6.5
     - +6.2
     - -268.1
     - -136.8
     - -2,665.5
     - +14.3
     - 6,582 places
   * - 3, retire registers fenced with the write side
     - -3.1
     - -1.9
     - -386.6
     - -138.2
     - -3,262.1
     - +12.5
     - 562 places

**1. Write buffer held west of the middle.** A first form, a region over
the whole west half of the core, could not be placed at all, because the
placer keeps every other cell out of a region, whatever its type. The
region that ran took the write buffer from x = 72 to 193 um (the rows'
middle), 6 um clear of the band's edges. The return path's cells at the
west end of the band moved east (2,580 of them to x = 175 to 250 um). The
buffer, pressed into 4,580 um2, overflowed M6 over and beside it (6,192
gcells between x = 100 and 125 um). Its own nets used 44% more tracks in the west half than
before. The buffer needs about the area it takes now, so it cannot be
pressed into the band's west half.

**2. East half of the band kept for RAM-side logic.** A region over the
band east of the middle took only the RAM-side logic of banks 1 and 3 and
the retire registers of all banks, with the inverters ahead of them, so
that the write buffer stayed west of the middle. The buffer then filled
the west half (x 125 to 150 um now overflowed on M2 and M4) and spilled
past the region's east end into the strip beside the write-side fence.
The retire registers, packed into the region, overflowed M2 and M4 east of
the middle (590 to 962 gcells in each 25 um of x). M6 overflow fell by half
or more in both halves, which showed how much of M6 the write buffer and the
spread retire registers take there.

**3. Retire registers fenced with the write side.** The retire output
registers of all four banks (2,180 flops, their clock gates and the
inverters ahead of them, 4,368 cells) joined the write-side fence in the
east region, beside the write master's line buffer. The RAM
data crosses the band unregistered, as it did before to the registers at
the band's east end. Overflow fell to 562 places, and M6 in the band to 13
gcells over capacity (from 754). What is left stands at the first channel
of the east pairs (x 200 to 225 um: M2 103, M4 83, M6 94 gcells).
The east region's cell density rose from 30% to 37%.

Setup on the global routes fell to -138.2 ps (TNS -3,262 ps). The worst
paths are write-buffer port 1 and the return path's arrival valid into the
RAM inputs of bank 3:

.. code-block:: text

   u_rob.u_wbuf.g_port[1].data_n[63]  ->  g_bank[3] g_ram[1] wd_in[63]   -138.2
   u_rob.u_wbuf.g_port[1].data_n[63]  ->  g_bank[3] g_ram[0]             -101.8
   u_rob.u_rd_return.arr_valid[3]     ->  g_bank[3] g_ram[3]              -61.7

The write buffer moved into the band's east end, where the retire
registers had been (4,880 of its cells east of x = 200 um, against 2,350
before). Detailed routing of this run left no marker, with setup at
-19.0 ps (TNS -46.1) and hold at +6.5 ps on the routed wires, against -2.1
and +8.3 ps without the change. Run on to the final views, it closed
timing in the eco stage's threshold swaps:

.. list-table::
   :header-rows: 1

   * - Frozen outline
     - Global route
     - Routed
     - After the eco stage
     - Hold
     - Router markers
     - SLVT
   * - no change
     - -2.6, 1,715 places
     - -2.1
     - +19.8
     - +8.3
     - 0
     - 12.8%
   * - attempt 3
     - -138.2, 562 places
     - -19.0
     - +4.9
     - +6.5
     - 0
     - 14.3%

The final layout of attempt 3 passes the floorplan check, the three
manufacturability rules and the project's clock check (insertion 346.9 ps
and skew 46.0 ps for ``clk_core`` at SS).

Outcome
-------

No attempt reached zero overflow, and none kept the setup slack of global
route, so the flow keeps the frozen outline without a region change.
Attempt 3 is the best of the three. It takes two thirds of the overflow
away and clears M6 in the band, but the write buffer moves into the room
that the registers leave and its port 1 loses 136 ps at global route,
which the eco stage wins back only to +4.9 ps, against +19.8 ps without the
change. What is left of the overflow, at the first channel of the east
pairs, comes from the line data and the write data that cross the band
upright to the RAMs of both rows. We did not weaken the M6 straps, the
reserved tracks or the global router's layer adjustments, though the
straps take 8% of the usable M6 tracks.

Not checked: attempts 1 and 2 were stopped after global route, and no
attempt went through sign-off. The clock check was not run on the final
layout without the change.
