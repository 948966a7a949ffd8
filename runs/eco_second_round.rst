Second ECO round on the routed layouts
======================================

The partition's fourth layout and the top of the port leaves' tree (``runs/eco_routing.rst``)
each went through the ECO stage a second time, from copies of their routed databases
(``5_2_route.odb`` of the first round as ``5_2_detail.odb``, the first round's router report as
``5_route_drc.rpt``), with the level's edits in its ECO hook (``eco_clock.tcl``) and only the
touched nets routed again (``ECO_ROUTE_ALL=0``). The partition ran with both repair margins at 0,
so that the repair changed nothing on a block that met timing.

Partition: clock gates over the clock slew limit
------------------------------------------------

Sign-off's clock check read 61.3 ps at the typical corner, against 60 ps, on three registers of
``u_leaf_0.u_head_queue.u_data0_gate.u_cell_1``, an ``ICGx5_ASAP7_75t_L`` copy of the head
queue's data gate that drives 22 registers over 17.6 x 21.1 um. ICGx5 is the largest clock gate
with one output in the library. Timed alone at the typical corner on the final SPEF, its
registers read 61.3 ps with the gate as placed and 57.8 ps with its SLVT twin, which has the same
footprint and pins.

The ECO times the slow and fast corners only. Over the 55 clock nets above 40 ps at the typical
corner, the slow corner read 1.25 to 1.44 times as much (the gate above: 76.7 against 61.3 ps),
so the hook gives every gate whose registers read over 70 ps at the slow corner its SLVT twin::

   [INFO FLW-1051] 4 clock gates take their SLVT twin: u_leaf_0.u_head_queue.u_data2_gate.u_cell_1 (75.1 ps),
   u_leaf_0.u_head_queue.u_data1_gate.u_cell_1 (70.6 ps), u_leaf_0.u_head_queue.u_data0_gate.u_cell_1 (76.7 ps),
   u_leaf_2.u_head_queue.u_data1_gate.u_cell_2 (72.4 ps).

The next gates read 58.2 ps (``u_data2_gate.u_cell_1`` of the same leaf, swapped above) and
54.3 ps at the typical corner before the swap.

Partition: M5 spacing at the notch's top edge
---------------------------------------------

The router left four M5 spacing violations to the notch's obstruction, on ``net11436`` and
``net11467``::

   violation type: Metal Spacing
     srcs: obstruction: ... net:net11436
     bbox = (92.4600, 43.2000) - (92.4840, 43.2690) on Layer M5

Both nets run along the notch's top edge (y 43.2 um) on the first M6 track above it (y 43.28 to
43.31 um) and drop to M5 there. The M5 enclosure of each via reaches down to y 43.269 um, 69 nm
from the obstruction, which the router holds to the spacing of wide metal, and it did not move
those vias from its 37th iteration to its last. The fix keeps M6 0.1 um clear along the top edge
and M5 along the west edge (``flow/ctr_partition/notch_keepout.tcl``), made with the pins in new
floorplans and by the ECO hook on a layout routed without it. Each attempt destroyed the wires of
the nets that touched the new strips and routed them again:

.. list-table:: Keep-out attempts on the fourth layout
   :header-rows: 1

   * - strips
     - nets routed again
     - router
   * - M4 and M6 along the top edge, M4 to M6 along the west edge
     - 22, every net with a wire in a strip
     - 11 violations after iteration 15, stopped: eight M5 stream pins on the top edge, reached
       on M4 just above it, against VDD's vias on the next row's rail (y 43.45 um)
   * - M6 along the top edge, M5 along the west edge
     - 55, every net with a wire or any via over a strip
     - 6 to 11 violations up to iteration 18, on three of the same pins and one M2 wire at the
       west edge, stopped
   * - the same
     - 4, only wires and vias on the strips' layers
     - 347 after iteration 0, 1 from iteration 6 to 16 (``lat_data[8]``, M5 against
       VDD at x 146.7 um, a stream pin under the M6 strip), stopped
   * - M6 strip cut 0.2 um short of each top-edge pin, pieces under 1 um left out
     - 4
     - 343 after iteration 0, 14 after 1 and 2, 7 after 3 and 4 (at the notch's inner corner,
       x 77.4 to 78.0 um), 0 after 5

Top: the hub against the partitions
-----------------------------------

Flat timing of the two layouts (``build/flat_timing_r7``) read the hub's registers at a mean of
572.4 ps at the slow corner against 473.5 to 495.9 ps for the partitions' registers (363.6
against 318.3 to 336.4 ps fast). The top's port budgets count from the mean over every register
of the flat block, which the partitions' registers dominate, so the top's input ports read up to
27.8 ps short of hold in flat timing (``scan_in[3]``, ``recovery_data[*]``) while the top alone,
whose mean is the hub's, met them. The tree step had balanced the hub against each partition's
clock pin plus the ``max_clock_tree_path`` arc of its slow view, the latest register (302.7 ps),
where the registers' mean is 233.2 ps; the views now carry that mean, and the tree step and the
ECO hook read it.

On the routed top, the hook measured the partitions' registers against the hub's mean, took
stages out of the hub's hold-back chain from its end, and brought the port leaves, which are fed
beside the port ahead of that chain, back to the new mean::

   [INFO FLW-1053] Partitions' registers -99.5 ps slow, -42.1 ps fast from the hub's on the routed tree, with 7 stages in the hub's chain.
   [INFO FLW-1054] Hub's chain: 4 stages taken out, 0 added; partitions' registers about +0.4 ps from the hub's at the slow corner.
   [INFO FLW-1037] 5 port leaves given 1 BUFx4 and relieved of 1 on the routed tree, now +1.4 to +10.7 ps from the registers' mean of 474.3 ps.

With the hub 100 ps earlier, the paths from the hub into the partitions lost as much hold, and
the repair (setup margin 10 ps, hold margin 3 ps) found 1,681 endpoints short of hold and
inserted 1,922 hold buffers. Before routing it read +11.0 ps setup at the slow corner and +3.0 ps
hold at the fast corner. Of the 4,394 nets then routed again, the first attempt at four threads
was killed for memory in its fourth iteration (22 violations) while the partition's route ran
beside it; alone at eight threads the router reached 5,327, 171, 60 and then 0 violations in its
first four iterations.

Read with the block's SDC on the extracted tree, the routed top has +0.25 ps of hold at the fast
corner (``u_hub.u_late_merge.queue_bank[1].queue_row[8].queue_data[49]``). The stage's own
report read -20.4 ps, with the reference register that the stage SDC picked on the tree's
estimates; the router's session now reads the block's SDC again before it reports.

Top: long nets over the slew limit
----------------------------------

The hook also gave a BUFx4 halfway along each net over 100 um whose pins read over 300 ps at the
slow corner (98 nets, 66 of them ring crossings driven by a BUFx2). It made matters worse: of the
16 port-input nets among them, the driver's half was routed again on M2 to M4 (the first route
had used upper layers), and their repeaters' inputs read up to 427.6 ps, while one ring crossing
(``place11378/Y``, 388.0 ps) took no repeater. Nine pins stay over 320 ps. The rule was taken out
of the hook again.

The last attempt's strips cover the top edge from the inner corner to x 112.9 um and from x 197.3
um to the east edge, beside the row of stream pins, and the west edge. The repair changed nothing
(both margins 0: no setup or hold violation at either corner), and the stage read the routed
block at +10.0 ps setup (slow) and +6.8 ps hold (fast), with no slew violation. The router's
session stopped after writing ``5_2_route.odb``, in its final report, because its script had been
edited while it ran (the router's session reads its script as it goes); fill, final and GDS ran
from that database.

Note that an obstruction's edge binds as wide metal on every layer that it covers, so a strip
moves the binding track inward rather than removing it. The seven violations at the inner corner,
where the two strips meet, included one such M5 spacing to the west strip, and the router cleared
them all.

Flat timing
-----------

``make flat-timing FLAT_BUILD=build/flat_timing_r8`` timed the top of the second round with the
partition's fourth layout (before its second round, which changed four clock gates' threshold
voltage and 16 nets). The hub's registers now come 10 ps ahead of the partitions' at the slow
corner and 20 ps ahead at the fast corner (476.2 against 473.7 to 496.1 ps, 308.1 against 318.4
to 336.5 ps), since the chain was balanced at the slow corner:

.. list-table:: Flat timing, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - check
     - before (``build/flat_timing_r7``)
     - after (``build/flat_timing_r8``)
   * - func, slow, setup
     - +3.8
     - -3.3 (4)
   * - func, slow, hold
     - -27.8 (37)
     - +25.8
   * - func, fast, hold
     - -8.5 (83)
     - -14.0 (351)
   * - shift, slow, hold
     - -10.1 (2)
     - +20.9
   * - shift, fast, hold
     - -15.8 (587)
     - -12.1 (194)

The top's port paths now pass hold. What misses at the fast corner runs from the hub into the
partitions (``u_hub.u_recovery.channel[0].data[39]`` to ``u_partition_nw/u_recovery.port_data[39]``
at -14.0 ps, the time base's broadcast registers to ``time_now_reg``), which the top's own timing
with the partition's fast Liberty view reads as met (+0.25 ps worst hold). The four setup misses
at the slow corner were not read. The rebudget (``runs/rebudget_table.rst``) was made from this
run.

Partition: third round, clock-gate clones
-----------------------------------------

Since the SLVT twin gained only 0.5 ps at sign-off, most of the slew builds up on the gated net of
22 registers. A third round on the second round's routed partition gave every gate whose
registers read over 65 ps at the slow corner a clone of the same master beside the half of its
registers farther from it (split at the median across the longer side of their box), on the
gate's clock, enable and test nets::

   [INFO FLW-1051] 10 clock gates cloned: u_leaf_1.u_head_queue.u_data1_gate.u_cell_2 (66.2 ps, 11 of 22 registers),
   ... u_leaf_0.u_head_queue.u_data0_gate.u_cell_1 (72.5 ps, 11 of 22 registers), ...
   [INFO FLW-0987] Routing 84 nets again, 0 of them for the detailed router's violations.
   [INFO FLW-0993] 136 nets to route.

Timing met, so nothing was repaired. The router reached 1,454, 86, 41, 4, 3, 3 and then 0
violations in its first seven iterations, and the stage read the routed block at +9.9 ps setup
(slow) and +2.0 ps hold (fast), with no slew violation. Its views and sign-off run were cut off
with the machine that ran them, and that database is lost; the partition was then built again
from the committed flow, whose ECO stage makes the clones in the same pass (``runs/rebuild.rst``).

Sign-off of the second round
----------------------------

``signoff run signoff/ctr_partition.toml --record -j 8`` on the partition's second round (its SDC
and port budgets already rebudgeted) read::

   SIGNOFF FAIL ctr_partition (not signed off): 26 passed; failed: routing; open: clocks; ...

Routing failed only because nothing failed any more under its pending row, which is removed: the
router's violations at the notch are gone. Setup read +10.0 ps and hold +2.4 ps against the new
budgets, and DRC on its windows, LVS, IR drop, power (37.4 mW), gate-level simulation and mutants
passed. Clock slew at the typical corner read 60.8 ps on 2 pins of
``u_leaf_0.u_head_queue.data0_q[5]``'s gate, against 61.3 ps before its SLVT twin: the twin gained
0.5 ps at sign-off, where the project's own typical-corner session had read 3.5 ps.

At the top, ``signoff run signoff/ctr_top.toml --only timing`` (its own output folder, the
partition's second-round views) read setup +5.1 ps (func, SS), clocks within their limits (clock
slew 45.4 ps at TT, port-register skew passes), and hold -7.8 ps at FF on 12 endpoints from the
feed inputs into the south-east partition (``feed_a_data[823]`` to
``u_partition_se/feed_a_data[55]``)::

   SIGNOFF FAIL ctr_top (not signed off): 6 passed; failed: slack; open: electrical; not run: ...

The top's own repair had read +0.25 ps with the views of the partition's third run, which its
abstract still holds.

.. list-table:: Before and after the second round (sign-off, ps)
   :header-rows: 1

   * - figure
     - partition, fourth layout
     - partition, second round
     - top, port leaves' tree
     - top, second round
   * - setup WNS, slow
     - +9.9
     - +10.0 (new budgets)
     - +0.3
     - +5.1
   * - hold WNS, fast
     - +6.8
     - +2.4 (new budgets)
     - +2.2
     - -7.8 (12 endpoints)
   * - clock slew at TT, worst
     - 61.3
     - 60.8
     - within 60
     - 45.4
   * - data slew over 320 ps
     - 0
     - 0
     - 9 pins, 354.3
     - 9 pins, 427.6
   * - router violations
     - 4
     - 0
     - 0
     - 0
