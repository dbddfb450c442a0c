Layout of the full-rate RTL
===========================

The RTL with two lines allocated a cycle and retire reads served per RAM
(``7aa2076``), and then with the age limit of a waiting retire part
(``2216ed5``), was taken through the flow on the frozen outline (355.840 x
222.464 um). Both netlists start at 60.9% of the outline (20,478 and
20,520 um2 of cells after the scan swap). Every run used 8 threads. Slack
is in ps at SS in functional mode from the flow's own timer, placed figures
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - Tree
     - Global route (overflow)
     - Routed
     - After eco
   * - ``7aa2076``, flow as at release 1.0
     - +5.1
     - +1.3
     - -69.1 (357)
     - -9.6, hold +4.4
     - +5.7, hold +4.4
   * - 1, retire registers fenced at the band's east end
     - -10.0
     - +4.4
     - -54.1 (4,581)
     - stopped
     - not run
   * - 2, SRAM clock gates moved to the band before the tree
     - as above
     - +5.4
     - -34.8 (464)
     - -7.8, hold -4.7
     - +7.5, hold +5.1
   * - 3, as 2 with the gates held there
     - as above
     - +1.2
     - -2.5 (768)
     - +13.3, hold +6.6
     - +13.3, hold +6.6
   * - ``2216ed5`` (age limit) with the gates held
     - -3.0
     - +2.8
     - -28.0 (25)
     - -11.8, hold +6.9
     - +9.3, hold +6.9

The first row repeats the trial of the plan exactly (global route -69.1 ps
with 357 overflowed places, detailed route -9.6 ps with no marker). The
last row is the layout of release 1.1. Three runs of that flow from empty
build folders (a working clone of ``c38f1e0`` and two clean checkouts of
``5903722``) gave the same synthesized netlist and the same final DEF, byte
for byte.

Where the overflow sits
-----------------------

On ``7aa2076`` the overflowed places stand in the band between the RAM
rows, 102 of the 357 in horizontal edges at x 200 to 250 um (the first
channel of the east pairs), where release 1.0 had 17 of its 36. We followed
each net named at an overflowed edge through its repair buffers to its
driver. RAM read data to the retire registers, the write buffer's own nets,
the banks' RAM-side logic and the return path's line data make nearly all of
them, in the same shares as at release 1.0 but about eight times as often.
None of the allocator's nets is named at any overflowed edge. Its cells lie
in the west region (x 51 to 75 um for the middle 80%), beside the line state
of the banks that its ports load, so no constraint was added for it.

The band is a cut that every west-to-east bus crosses. By the global
router's guides, 1,780 nets cross the band horizontally at x = 225 um on
the layout of ``7aa2076``, against 1,689 on that of release 1.0: the retire
data of the west RAMs, the line data and drain data of the east RAMs and the
write buffer. Their total wire length is lower than at release 1.0
(2,596,008 against 2,688,169 um), and the global router counts fewer
gcells above capacity over the die (15.7% against 18.6%), but about 5% more
nets cross the cut where it is nearly full. The overflow count is a
threshold of that cut, which is why it moved from 25 to 4,581 places over
runs of one netlist family with small changes of placement.

Attempt 1 fenced the retire output registers of all banks (2,224 cells)
into the band's east end, where release 1.0's placer had put them. The
fence keeps every other cell out, so the write buffer and the banks' logic
that stood there moved west into the band, and overflow rose to 4,581
places. Attempts 2 and 3 aimed at the clock (below). On the final netlist
with the gates held in the band, global route reads 25 places, within
release 1.0's 36, and detailed routing leaves no marker in any run.

Clock arrival at the RAM pins
-----------------------------

On ``7aa2076`` the worst routed path ran from the return path's
covered-quarters flag of bank 2 into data RAM 2's write data (-9.6 ps):

.. code-block:: text

   319.3  launch clock at u_rob.u_rd_return.g_bank[2].full[2]
   939.8  data arrival at u_rob.g_bank[2].u_bank.g_ram[2].u_ram.u_ram/wd_in[96]
   274.2  capture clock at the RAM pin (early, 314.6 late)
    12.0  clock reconvergence pessimism
    -9.6  slack

The launch and the RAM's clock arrived within 5 ps of each other, so the
loss was the derate on about 230 ps of tree that the two did not share. The
RAM's clock pin lies at its row's outer edge (the top of the macro's pin
column, whose read data pins face the band), and its own clock gate was
placed beside the pin. The tree reached that gate from the middle of the
band down to the die's edge (root, trunk at (177, 115) um, then buffers at
(166, 58), (170, 11) and (211, 3) um), and it split from the branch of the
registers in the band that write the RAM after the first trunk buffer, at
86.5 ps. At global route the same cause cost the RAMs' write data up to
-81.9 ps.

The fix is in the tree: each SRAM's gate stands at the mouth of its channel
in the band, held there through repair, so the tree builder clusters it with
the band's registers and only the gated net runs down the channel. Moved
but not held (run 2), the gates went back towards their pins in the
detailed placement after repair, and the tree built around the moved gates
still gained 34 ps at global route. Held (run 3), every RAM input has
positive routed slack, global route reads -2.5 ps and detailed routing
+13.3 ps before the eco stage. The insertion on the final layout is
338.8 ps at SS with 39.7 ps of skew (project's clock check).

Global route against the routed layout
--------------------------------------

On the final layout the worst path of the global-route estimate is the
worst routed path too: bank 1's covered-quarters flag into data RAM 2's
write data, at -34.4 ps on the estimate (the flow's -28.0 ps after its last
repair) and -11.8 ps routed. Stage by stage, both clocks come about 20 ps
earlier with the extracted wires and cancel, and the data path is 22 ps
shorter (646.6 against 624.6 ps), each stage 6 to 10% faster. The estimate
takes the platform's wire resistance and capacitance for each layer, which
lie about that much above the extraction rules on these wires. On
``7aa2076`` the gap was wider (-69.1 against -9.6 ps): the worst estimate
ran from the write buffer's bank port into data RAM 3 of bank 2, through a
net whose guides detoured through the congested band (an INVxp33 at
212 ps), and that RAM input read +46.2 ps once routed.

Not done
--------

- The placed figure (-3.0 ps, retire's group ring from ``read_r`` to
  ``next_r``) and the routed figure (-11.8 ps) of the final flow stay below
  zero. The eco stage's threshold swaps take the routed layout to +9.3 ps.
  Both are listed as open items of the flow.
- The fence and gate runs used the netlist of ``7aa2076``. Only the last
  row carries the age limit.
