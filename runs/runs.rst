Runs
====

Each row is one run that decided something. WNS and TNS are setup at the slow corner with 5%
OCV and 30 ps uncertainty, hold at the fast corner. At placement they are taken with ideal clocks,
before timing repair up to the level-1 node anchor and after the placement's setup repair from
then on; at global route they are in func mode, with propagated clocks and global-route
parasitics. Area is standard-cell area without the SRAMs. Columns that the stage does not reach
are empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - ctr_partition
     - synthesis
     -
     -
     -
     -
     -
     - 8,182
     - partition_synthesis.rst
   * - first placement
     - ctr_partition
     - detailed placement
     - -281
     - -28,425
     -
     -
     -
     -
     - partition_placement.rst
   * - registered offer
     - ctr_partition
     - detailed placement
     - -198
     - -36,774
     - -8.6
     -
     -
     - 9,484
     - partition_placement.rst
   * - level-1 node anchored
     - ctr_partition
     - detailed placement
     - -69.1
     - -2,724
     - +7.3
     -
     -
     - 9,484
     - partition_placement.rst
   * - first floorplan and placement
     - ctr_top
     - detailed placement
     - -76
     - -15,011
     - +17.2
     -
     -
     -
     - top_floorplan.rst
   * - bench, ring reset fix
     - ctr_top
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - bench_ring_reset.rst
   * - protocol models
     - both
     - model checking
     -
     -
     -
     -
     -
     -
     - models.rst
   * - setup repair at placement
     - ctr_partition
     - global route (stopped)
     - -13.3
     - -97
     - +7.6
     - 48,477 after 15 iterations
     -
     - 9,484
     - partition_route.rst
   * - SRAM wall moved west
     - ctr_partition
     - global route (stopped)
     -
     -
     -
     - about 700 after 25 iterations
     -
     -
     - partition_route.rst
   * - notch lowered to 43.2 um
     - ctr_partition
     - global route
     - -63.9
     - -977
     - +13.3
     - 0
     -
     - 9,404 placed
     - partition_route.rst
   * - top on the placed partition, scan stitched
     - ctr_top
     - global route (stopped)
     - -79.9 (placed, func)
     - -643
     - +0.1
     - 10,554 and rising
     -
     -
     - top_route.rst
   * - partition routed, ECO passing through
     - ctr_partition
     - GDS, sign-off whole
     - -63.0 (sign-off, SS)
     - -6,472
     - -1.2 (SS; FF and TT met)
     - 0
     - 4 router, 4 DRC markers
     - 11,011 (sign-off)
     - partition_signoff.rst
   * - partition ECO repair round
     - ctr_partition
     - detailed route of the repair (stopped)
     - -29.0 (before routing)
     - -320.5
     - +10.0
     -
     - 3,348 and flat
     -
     - partition_signoff.rst
   * - top on the routed partition's views, 10.368 um spine
     - ctr_top
     - global route (stopped)
     - -83.6 (clock tree, func, slow alone)
     - -89.8
     - +7.3
     - 5, then 4 with 60 iterations
     -
     -
     - top_route.rst
   * - top with M7 kept off the spine's edges
     - ctr_top
     - detailed route
     - -214.5 (global route, func, slow alone)
     - -1,663
     - -50.3 (slow)
     - 0
     - 369 after 9 iterations
     -
     - top_route.rst
   * - top routed again, eight threads
     - ctr_top
     - GDS, sign-off whole
     - -141.4 (sign-off, SS)
     - -424
     - -41.4 (FF)
     - 0
     - 213 router (all against VDD at the strips' edges)
     -
     - top_signoff.rst
   * - port buffers at their ports, M8 every 8.64 um
     - ctr_top
     - detailed route; final report stopped (supplies open)
     - -88.7 (global route, func, slow alone)
     - -224.1
     - -48.7 (slow)
     - 0
     - 0 after 16 iterations
     -
     - top_route.rst
   * - M8 between the M6 pairs, supplies checked at the floorplan
     - ctr_top
     - detailed route
     - -77.7 (global route, func, slow alone)
     - -158.6
     - -42.4 (slow)
     - 0
     - 1 after 64 iterations (M6 short at SW's notch edge)
     -
     - top_route.rst
   * - leaf drivers for every clock-gate group (old outline)
     - ctr_partition
     - global route
     - -10.9 (global route)
     - -54.8
     - +9.7
     - 0
     -
     -
     - partition_clock.rst
   * - outline 216.0 x 138.24 um, old clock tree
     - ctr_partition
     - global route, stopped (GRT-0116)
     - -3.0 (placement)
     - -4.2
     - +1.2 (placement)
     - 3 gcells after 30 iterations
     -
     - 9,391 (placed)
     - partition_outline.rst
   * - closing pass, first run: RTL of the freeze, new outline, clock tree and corridor straps
     - ctr_partition
     - global route
     - -18.4 (global route)
     - -94.5
     - +10.0
     - 0
     -
     - 9,397 (placed)
     - partition_outline.rst
   * - top on the frozen RTL, partition abstract from its clock tree
     - ctr_top
     - clock tree, stopped (RSZ-0060)
     -
     -
     - -56.2 after 9,591 buffers (-103.3 before)
     -
     -
     - 6,998 (placed hub)
     - top_clock.rst
   * - closing pass: wide leaf clusters split, early leaves held back
     - ctr_partition
     - global route
     - -2.2 (global route)
     - -6.7
     -
     - 0
     -
     -
     - partition_clock.rst
   * - closing pass routed, ECO repair off (commit e524c21)
     - ctr_partition
     - sign-off
     - -51.1
     - -3,819
     - 4.5
     - 0
     - 0 judged, 1 router violation
     - 9,648
     - partition_signoff.rst
   * - ECO repair round on that layout, route stopped twice
     - ctr_partition
     - ECO, before routing
     - 0.2
     - 0
     - 10.0
     -
     - 4,774 after 5 iterations
     -
     - eco_routing.rst
   * - top clock: late queue rows moved up the tree
     - ctr_top
     - global route
     - -38.2
     - -619
     - -59.3
     - 0
     -
     -
     - top_clock.rst
   * - top clock: every gate copied at the register tree's leaves
     - ctr_top
     - global route
     - -41.5
     - -1,048
     - -57.8
     - 0
     -
     -
     - top_clock.rst
   * - top clock: gate copies standing in during the tree build
     - ctr_top
     - global route
     - -55.9
     - -985
     - -36.8
     - 0
     -
     -
     - top_clock.rst
   * - partition: 50 ps setup margin at global route only
     - ctr_partition
     - global route (stopped, GRT-0116)
     - +13.1 before the incremental route
     -
     -
     - congestion
     -
     -
     - partition_route.rst
   * - partition: margins 50 ps after the tree, 25 ps at global route
     - ctr_partition
     - detailed route
     - -10.2 (global route), -56.8 (extracted)
     - -104.5, -5,302
     - +9.5, -13.9
     - 0
     - 1
     -
     - partition_route.rst
   * - partition: ECO repair, every wire routed again
     - ctr_partition
     - sign-off
     - -42.0
     - -1,156
     - +9.4
     - 0
     - 0
     - 9,698.2
     - partition_signoff.rst, eco_routing.rst
   * - top: slew repair before and timing repair after global route
     - ctr_top
     - global route
     - +8.4
     - 0
     - +9.3
     - 0
     -
     -
     - top_clock.rst
   * - top: routed on the frozen RTL, no ECO repair
     - ctr_top
     - sign-off (timing checks)
     - -25.2
     - -265
     - -8.8
     - 0
     - 0
     -
     - top_route.rst
   * - top: ECO repair, changed nets routed again
     - ctr_top
     - detailed route (stopped)
     - +5.9 before the route
     -
     - +10.0 before the route
     -
     - 5,444 at 80% of the second iteration
     -
     - eco_routing.rst
   * - top: ECO repair, every wire routed again
     - ctr_top
     - ECO route (flow's SDC, extracted)
     - -67.2
     - -593
     - +5.3
     - 0
     - 0
     -
     - eco_routing.rst
   * - partition: clock leaves cut at 32 um, critical nets first in global routing
     - ctr_partition
     - global route
     - -14.4
     -
     -
     - 0
     -
     -
     - partition_route.rst
   * - top: late port leaves fed from the hub's net, wires over 80 um buffered
     - ctr_top
     - global route (stopped, GRT-0116)
     -
     -
     -
     - 195 gcells
     -
     -
     - top_clock.rst
   * - top: late port leaves fed from the hub's net, slew repair at global route
     - ctr_top
     - global route
     - +8.8
     -
     - +9.1
     - 0
     -
     -
     - top_clock.rst
   * - partition: ECO with detoured buffers taken out
     - ctr_partition
     - ECO route (extracted)
     - -121.1
     - -27,833
     - +9.1
     - 0
     - 0
     -
     - eco_routing.rst
   * - top: routed tree of the port leaves, before the ECO
     - ctr_top
     - detailed route (extracted, read as sign-off reads it)
     - -69.6
     - -471
     - -10.1
     - 0
     - 0
     -
     - top_clock.rst
   * - partition: ECO with detoured buffers moved onto their path
     - ctr_partition
     - sign-off
     - +9.9
     - 0
     - +6.8
     - 0
     - 4
     - 9,694.3
     - eco_routing.rst
   * - top: port leaves brought to the routed mean, ECO repair, every wire routed again
     - ctr_top
     - sign-off (timing checks)
     - +0.3 (+29.3 in the flow's extraction)
     - 0
     - +2.2 (+0.3 in the flow's extraction)
     - 0
     - 0
     -
     - top_clock.rst, eco_routing.rst
   * - partition: second ECO round, clock gates' SLVT twins, notch keep-out, touched nets routed again
     - ctr_partition
     - sign-off (rebudgeted constraints)
     - +10.0
     - 0
     - +2.4
     -
     - 0
     - 9,694.3
     - eco_second_round.rst
   * - top: second ECO round, hub's chain brought to the partitions' mean, 1,922 hold buffers
     - ctr_top
     - sign-off (timing checks)
     - +5.1
     - 0
     - -7.8
     -
     - 0
     -
     - eco_second_round.rst
   * - flat timing: partition's fourth layout in the second round's top
     - both
     - flat, extracted
     - -3.3
     - -9.7
     - -14.0
     -
     -
     -
     - eco_second_round.rst, rebudget_table.rst
   * - partition: rebuilt from the committed flow (rebudgeted constraints, clones in the ECO stage)
     - ctr_partition
     - ECO, every wire routed again
     - -13.8
     - -18.8
     - +8.0
     -
     - 0
     -
     - rebuild.rst
   * - partition: rebuild's second ECO round, touched nets routed again
     - ctr_partition
     - ECO, routed in part
     - -11.7
     -
     - -5.6
     -
     - 736
     -
     - rebuild.rst
   * - partition: rebuild's second ECO round, same-footprint setup repair only
     - ctr_partition
     - ECO, routed in part
     - +2.5
     - 0
     - +8.0
     -
     - 104
     -
     - rebuild.rst
   * - top: started on the partition's global-route abstract, ECO on its final views
     - ctr_top
     - ECO, repaired before routing
     - +25.9
     - 0
     - +3.7
     -
     -
     -
     - rebuild.rst
   * - partition: ECO with scaled estimates and long-net splits, every wire routed again
     - ctr_partition
     - sign-off (whole)
     - +27.0
     - 0
     - +6.5
     -
     - 0
     - 9,700
     - eco_estimates.rst
   * - partition: round splitting the last slew pin's net, touched nets routed again
     - ctr_partition
     - ECO, routed in part
     - +27.1
     - 0
     - +6.5
     -
     - 12
     -
     - eco_estimates.rst
   * - partition: round routing the 7 nets with router violations again
     - ctr_partition
     - sign-off (whole): SIGNOFF PASS
     - +27.1
     - 0
     - +6.5
     -
     - 0
     -
     - eco_estimates.rst
   * - top: early start, every wire routed again on the rebuild's partition views
     - ctr_top
     - sign-off (timing checks)
     - -2.4
     - -10.0
     - -0.8
     -
     - 0
     -
     - eco_estimates.rst
   * - top: ECO round on the new partition views, splits, touched nets routed again
     - ctr_top
     - sign-off (timing, clocks, routing, power, IR)
     - +14.7
     - 0
     - +2.3
     -
     - 0
     - 8,243
     - eco_estimates.rst
   * - top: second ECO round, split along the route, late gate on its own chain from the hub's net (attempt A)
     - ctr_top
     - sign-off (timing, clocks)
     - +24.6
     - 0
     - -8.2 (SS)
     -
     - 0
     -
     - top_closing.rst
   * - top: second ECO round, split along the route, late gate clocked from the nearest port leaf (attempt B)
     - ctr_top
     - sign-off (whole, 26 checks pass; open: DRC and the two tool rows)
     - +22.8
     - 0
     - +2.3
     -
     - 0
     - 8,345
     - top_closing.rst
   * - top test build on the signed-off partition's final views, flights ending beside the pins, clock on M4 and above
     - ctr_top
     - global route
     - +1.7
     -
     - +9.7
     - 0
     -
     -
     - clean_build.rst
   * - the same after its ECO's first route (the flow's reading)
     - ctr_top
     - ECO route
     - +3.3
     - 0
     - -3.9
     -
     - 0
     -
     - clean_build.rst
   * - partition from a clean clone with the pin rows of 212e138, after its ECO's route (the flow's reading)
     - ctr_partition
     - ECO route
     - +17.7
     - 0
     - +1.2
     -
     - 0
     -
     - clean_build.rst
   * - flat timing of the test top after its closing round, with the signed-off partition (func)
     - both
     - flat timing, extracted
     - +13.2
     - 0
     - +1.1
     -
     -
     -
     - clean_build.rst
   * - partition in ``make signoff`` from a clean clone of b24fe46 on a new machine, with eleven notch pins 48 nm from a wide M5 strap (the flow's reading at global route)
     - ctr_partition
     - detailed route, 3 h 13 min
     - +23.1
     - 0
     - +9.5
     - 0
     - 0 (16 to 34 for 1.5 h)
     -
     - clean_build.rst
   * - partition of the mended RTL (abe7b37) in ``make signoff`` from a clean clone of db632e8 (the place-stage checks on its placement)
     - ctr_partition
     - placement
     - +7.9
     - 0
     - -8.3
     -
     -
     - 9,478
     - rtl_faults.rst
   * - partition of abe7b37 with 10% of M6 kept in reserve at global route (546ec9a), stopped in its ECO stage after reading the extracted wires
     - ctr_partition
     - detailed route, ECO reading
     - -27.7
     - -554.7
     -
     - 0
     - 0
     -
     - rtl_faults.rst
   * - early top on the partition of abe7b37 at its clock tree (ef7bff8)
     - ctr_top
     - global route
     - -21.6
     -
     - -92.0
     - 0
     -
     -
     - rtl_faults.rst
   * - early top on the partition of afcaec1 at its clock tree (a180e32, crashed in the clock step; eebb8cc), timed one corner a session
     - ctr_top
     - global route
     - +8.8
     - 0
     - -60.4
     - 0
     -
     - 7,694
     - rtl_faults.rst
   * - partition of afcaec1 in the release run (clean clone of 7702071, brought to f2e9ddb), ECO stage, three closing rounds and the route mend, signed off (SIGNOFF PASS)
     - ctr_partition
     - sign-off
     - +9.1
     - 0
     - +5.4
     - 0
     - 0
     - 9,756.9
     - rtl_faults.rst
   * - partition of afcaec1 in the release run on a new machine (clean clone of 23fb87b, brought to 97b657f), signed off (SIGNOFF PASS, 28 items)
     - ctr_partition
     - sign-off
     - +9.1
     - 0
     - +5.4
     - 0
     - 0
     - 9,756.9
     - rtl_faults.rst
   * - top of afcaec1 in the same release run, after its ECO stage and first closing round (stopped by the session's end in its second)
     - ctr_top
     - ECO stage
     - +10.7
     - 0
     - +0.1
     - 0
     - 0
     -
     - rtl_faults.rst
