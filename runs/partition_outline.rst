Partition outline
=================

The partition had been placed at 45.5% of its L's free area (9,404 of 20,659 um2), 14% more area
than the specification's 52% asks. The outline is now 216.0 x 138.24 um, two steps of 8.64 um
narrower, with the same notch of 138.24 x 43.2 um and the SRAM wall moved from x = 101.088 to
94.176 um so that the two channels keep equal areas (the plan, section Partition). The floorplan
check now holds utilization to 52% within two points at placement.

Check on the old outline
------------------------

``make check-floorplan`` with the new tolerance, on the placement of the old outline
(build of commit 1d9ecf3, its outline passed on the command line), fails on utilization alone::

   pass  channels: 67.648 and 98.752 um wide, east to west area 1.00
   FAIL  utilization: 45.5% of the L's free area, for 52% within 2 points
   [ERROR FLW-0940] 1 floorplan checks failed.

Placement
---------

The RTL and flow of commit a7918ba (the new outline, and the flow's SDC giving ``scan_enable``
the shift period) were placed with four threads::

   utilization of the free area: 51.4% (9391 of 18270 um2)
   channel 16.72 to 77.46 um: density 52.3%
   channel 110.90 to 199.28 um: density 51.0%
   setup at slow corner: WNS -3.0 ps, TNS -4.2 ps
   hold at fast corner: WNS 1.2 ps

The worst path is the level-1 loop from ``u_level1_1.head_venue[1]`` in the far channel to
``u_level1_0.head_record[9]`` in the west channel, as on the old outline (-1.5 ps there).

Global route
------------

With the old clock tree (10,375 hold buffers after the tree), global routing of the new outline
ended with 3 overflowed gcells after the stock 30 extra iterations, and the stage stopped with
GRT-0116. Every one of them lies in the corridor under the SRAM wall (x 92 to 110 um, y 44 to
48 um), where the east channel's traffic to the L's lower leg runs horizontally::

   M2              432989        266192           61.48%             1 /  0 /  1
   M4              485234        241970           49.87%             1 /  0 /  2
   Total          2462692       1123103           45.60%             2 /  0 /  3

The count fell at each report (18, 10, 7, 5, 4 and 2 gcells at iterations 5 to 30), so the
partition now takes 60 extra iterations, as the top does.

With the new RTL and the new clock tree (commit b84856d, 1,234 hold buffers after the tree), the
count did not settle: 122, 25, 5 and 12 overflowed gcells at iterations 10 to 40, all of them in
one column of gcells at x = 103.17 to 103.74 um, from y = 42.75 to 55.29 um, across the
corridor. The partition's M5 straps stand in VDD and VSS pairs every 5.4 um, and each strap
drops a via stack from the M2 rail at every row, with landing pads on M3 and M4. The pair at
x = 103.38 to 103.69 um lies whole inside that gcell column, as does the pair at 92.58 um, which
overflowed in the first run. Their stacks take M4 tracks at every row of the one column through
which every horizontal route of the corridor must pass. The run was stopped at iteration 47.

The corridor now keeps every other pair of its six (pins.tcl, after the grid is built), so its
rails have a strap pair every 10.8 um. ``check_power_grid`` finds both supplies connected on the
floorplan with the pairs removed::

   [INFO FLW-0912] Removed 6 of 12 M5 straps in the corridor under the SRAM wall.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - outline
     - utilization at placement
     - channel densities
     - setup WNS at placement
     - routing use at global route
     - overflowed gcells
   * - 233.28 x 138.24 (commit 1d9ecf3)
     - 45.5%
     - 50.2%, 48.8%
     - -1.5 ps
     - 40.1%
     - 0
   * - 216.0 x 138.24 (commit a7918ba)
     - 51.4%
     - 52.3%, 51.0%
     - -3.0 ps
     - 45.6%
     - 3 after 30 iterations

With the RTL of the freeze (commit cf04e63), the new clock tree and the thinned corridor
(commit bdc86ea, six threads), the partition reached global route with no overflow after 20
extra iterations::

   Total          2462699       1089011           44.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 771776 um
   [INFO RSZ-0032] Inserted 152 hold buffers.
   wns max -18.38
   tns max -94.53

The worst path is again the level-1 loop, from ``u_level1_1.head_record[83]`` in the far
channel to ``u_level1_0.head_record[46]``, through the level-2 compare and three nets of 40 to
61 ps across the corridor, with the capture clock 25.7 ps ahead of the launch. The flow's repair
at global route read +0.2 ps on its own estimate before the incremental route, and the report
after it reads -18.4 ps. The placement check passes at 51.4% utilization with channel densities
of 51.7% and 52.1%, and the floorplan check passes with all 11,788 scan flops on eight chains.

``make register-skew`` on that run's clock tree fails::

   group means slow: 265.7 to 284.6 ps over 54 groups
   worst group spread slow: 46.3 ps in u_leaf_0.u_late_gate.u_cell
   hold buffers: 1233 of 65803 cells (1.87%)
   register skew slow: 11788 registers, 255 clock gates in 53 groups, insertion delay 252.0 to 312.4 ps (mean 270.8), skew 60.4 ps
   FAIL slow: skew 60.4 ps over the limit of 50.0 ps

The same structure measured 40.7 ps on the old outline and RTL (runs/partition_clock.rst). The
widest group is venue 0's late register, whose 128 flops the new late path loads from the
venue's head and reads into the partition's one late record register, and one of its clusters
arrives at 312.4 ps, 32.7 ps after the group's mean. Its cause has not been read. Detailed
routing has not run on this outline.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - overflowed gcells
     - setup WNS at global route
     - hold buffers (tree, global route)
     - register skew at SS
   * - old outline, old clock tree (1d9ecf3)
     - 0
     - -63.9 ps
     - 10,562, 353
     - 59.2 ps
   * - new outline and RTL, new clock tree, thinned corridor (bdc86ea)
     - 0 after 20 iterations
     - -18.4 ps
     - 1,233, 152
     - 60.4 ps

Shapes in the notch
-------------------

The routed partition's picture showed shapes in the notch, from its west edge about 25 um east
over its full height, with a ragged east edge. The GDS of that run holds no wire, via or cell
shape in the notch. The shapes are the text labels of the 317 pins on the notch's east-facing
edge, which KLayout draws beside each pin at their text size, so their lengths follow the port
names. The GDS does hold one shape over the whole notch, on layer 31/0, which is no layer of the
kit: the DEF's placement blockage over the notch, which KLayout's DEF reader streams onto a layer
of its own. The final database now drops the blockage before the DEF is written, so the notch of
the GDS is empty apart from the pin labels. That has not been run to GDS yet.
