Partition clock tree and routing
================================

Placement with setup repair
---------------------------

Placement now ends with ``repair_timing -setup`` before the tree is built. On the committed RTL
it made 13 moves (3 buffers removed, 1 inserted, 10 cells resized, 6 of them to a faster Vt)
and cleared all 105 failing endpoints of the level-1 node loop. The place-stage check then read::

   setup at slow corner: WNS -13.3 ps, TNS -96.9 ps
   hold at fast corner: WNS 7.6 ps
   cells 62079 (scan flops 11727, buffers and inverters 12439, SLVT 4816), taps and end caps 2897, macros 4
   utilization of the free area: 48.7% (9484 of 19464 um2)

The remaining misses start at ``scan_enable`` and end on clock-gate enables. The flow leaves the
test controls free, and sign-off holds ``scan_enable`` constant in both modes, so no functional
path is left outside the -50 ps allowed at placement.

First clock tree
----------------

The SRAMs' clock pins were taken off the net and hung on the nearest register leaf after the
tree (3 to 11 um from their pins). The tree builder put the 53 clock gates on one tree and the
6,205 ungated registers on another, and gave each gated net a tree of its own three levels deep.
Register clock arrival at the slow corner ran from 229 to 369 ps, a skew of 140 ps, with the
gated registers late. Repair after the tree then met setup except on the same ``scan_enable``
paths (-14.5 ps) but inserted 10,065 hold buffers (4.7% more area) for 6,739 endpoints, most of
them scan paths from an ungated register into a gated one.

First global route
------------------

Global routing overflowed and did not converge: 52,794 overflowed edge tracks after five extra
iterations and 48,477 after fifteen, so the run was stopped. The overflow lay over the two inner
SRAMs and at the notch's corner. Counting the nets of the clock-tree database with pins on both
sides of the inner SRAM pair gave 1,594, 357 of them with venue 2's registers and most of the
rest its combinational logic. Over the SRAMs only M6 runs east to west, about 890 free tracks
across their 84 um height.

The east channel was 83.2 x 86.4 um for two venues, against 83.2 x 138.24 um for the west
channel, and the placer had put 40% of venue 2's registers in the west channel, far from its
SRAM's pins. The next run moved the inner pair west to x = 94.176 um, so that the channels were
60.74 and 105.66 um wide with about equal area, and built the tree with ``-balance_levels`` to
bring the gated branches nearer the ungated ones.

Second floorplan: the wall moved west
-------------------------------------

Venue 2 then stayed in its channel, and the nets crossing the wall fell from 1,594 to 516.
``-balance_levels`` changed nothing measurable: 10,381 hold buffers, setup met after repair.
Global routing started from 1,831 overflowed edges and stalled near 700 after twenty iterations.
All of it lay within 15 um of the L's inner corner (95.04, 51.84), mostly horizontal. Between the
notch's top edge and the SRAMs' lower edges there were only 2.4 um, so every net from the east
channel to level 2 and the hub ports in the L's lower leg had to pass that gap or climb to M6 over
the SRAMs. The run was stopped.

Third floorplan: the notch one step lower
-----------------------------------------

The notch was lowered to 43.2 um, which leaves an 11 um corridor with every layer under the wall,
and the wall was moved to x = 101.088 um to keep the channels' areas equal (9,352 and 9,385 um2).
Placement and its check::

   setup at slow corner: WNS -1.5 ps, TNS -12.1 ps
   hold at fast corner: WNS -0.6 ps
   cells 61285 (scan flops 11727, buffers and inverters 11645, SLVT 4816), taps and end caps 2838, macros 4
   utilization of the free area: 45.5% (9404 of 20659 um2)
   SLVT share: 7.9% of cells
   channel 16.72 to 84.37 um: density 50.2%
   channel 117.81 to 216.56 um: density 48.8%

488 nets crossed the wall. The tree again needed 10,562 hold buffers. Global routing converged
with no overflow (217 overflowed edges after five extra iterations, 82 after fifteen, none at
the end)::

   M2    499784   279590   55.94%
   M3    714141   383828   53.75%
   M4    548952   244243   44.49%
   M5    588528   105568   17.94%
   M6    425733   100099   23.51%
   Total wirelength: 792407 um

The flow's repair at global route started from 6,419 failing endpoints (WNS -158.6 ps with
global-route parasitics) and ended near -41 ps, and its hold repair added 353 buffers. Timed
afterwards in func mode, with the test controls held by case analysis::

   worst slack max -63.9
   tns max -977.2
   worst slack min 13.3   (fast corner)

The worst paths run from venue 1's late-record registers in the west channel to the late unit in
the east channel, across the wall (``u_leaf_1.late_valid_q`` to ``u_late.lat_data[29]``, 176 ps
on one buffer's long wire and 61 ps of clock skew between the channels). Detailed routing was
started from this state, with the remaining paths left to the ECO stage.

Detailed route
--------------

Detailed routing on eight threads took 2 h 10 min and 29 GB. It began with 28,741 violations,
stood at 6,664 after the second optimization pass (mostly M2 end-of-line keep-outs), 351 after
the third, and ended after 64 passes with four::

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M5
   Metal Spacing        2      2
   Total wire length = 655639 um.
   Total number of vias = 959459.

The ECO stage then extracted the routed database and timed it with both corners loaded and the
test controls free::

   [INFO FLW-0985] routed: setup WNS 91.4 ps, TNS 0.0 ps, hold WNS -38.6 ps

Setup has margin, and the late path across the wall, 63.9 ps short at global route, now meets.
368 endpoints miss hold, the worst on the SRAMs' write data (``u_leaf_2.u_sram.u_macro/wd_in[83]``).
The ECO's hold repair brought them to -3.8 ps, but its incremental global route then stopped
(``[ERROR GRT-0116] Global routing finished with congestion``), so the ECO is switched off and the
routed database passes through it unchanged until that is solved.

Fill and GDS
------------

Fill, the flow's final report and the GDS merge finished (``6_final.gds``, 111 MB). The final
report reads ``Design area 16711 um^2 52% utilization`` and, with both corners loaded, the SPEF
read once and the test controls free, ``worst slack max -63.49`` and ``tns max -13835.09``. That
disagrees with the ECO stage's +91.4 ps on the same routing, and the paths behind it were not
read in this session. Sign-off was not run on the GDS, and the hand-off views were not written.

Global route against extraction
-------------------------------

On the routed partition of commit e524c21 the level-1 loop read -2.2 ps at global route and
-51.1 ps once extracted. The same path was timed at the slow corner on the global route's
estimate (``5_1_grt.odb``) and on the routed database with its extracted SPEF. The clock
arrived about 18 ps earlier at both ends on the routed wires, so the loss is in the data path,
on its three long nets and the compare result's first buffer:

.. list-table::
   :header-rows: 1

   * - Wire
     - Loads
     - Global route (ps)
     - Extracted (ps)
     - Load (fF), global route / extracted
   * - ``place11390`` to ``_075996_/A``
     - 2
     - 45.9
     - 63.5
     - 26.2 / 33.3
   * - ``place8531`` to ``_076129_/B``
     - 53
     - 41.8
     - 54.2
     - 60.4 / 59.5
   * - ``place8480`` to ``load_slew13976/A``
     - 31
     - 10.5
     - 13.6
     - 27.6 / 27.3
   * - ``load_slew13976`` to ``_076725_/A``
     - 76
     - 46.3
     - 63.2
     - 57.9 / 57.0

Two of the nets carry the same load on both, so the extra delay is the routed wires'
resistance rather than their length, and the wires take 30 to 38% longer than estimated. The
pin with 455 ps of slew (``_078878_/B``) is the far end of a 72 um wire from an ``AND2x6``
(``_033609_``, 46 fF of wire, one load), the same kind of error.

The repair after global routing was first given a setup margin of 50 ps. It resized 1,437
cells (343 up, 1,092 to a faster Vt), inserted 251 buffers and cloned 15 gates, and ended at
+13.1 ps with 32 endpoints under the margin, but the incremental route that legalizes those changes
stopped with congestion (``[ERROR GRT-0116] Global routing finished with congestion``), since
it runs none of the 60 extra iterations that the first route needed in the corridor under the
SRAM wall. The margin therefore moved: 50 ps to the repair after the tree, whose changes global
routing then routes afresh, and 25 ps to the repair after global routing.

On the same placement (commit e524c21's tree, leaves split by commit cfdbadf), the repair after
the tree met its 50 ps margin on placement parasitics (399 cells resized, 118 buffers, 5 gates
cloned, 1,364 hold buffers). Global routing then read 787 endpoints under the 25 ps margin, the
repair resized 362 cells and inserted 57 buffers to end at +25.3 ps, and the incremental route
after it had no overflow. The stage's own report after that route read less:

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - First route, commit e524c21 flow
     - Margins 50 ps after the tree and 25 ps at global route
   * - setup WNS after the stage (ps)
     - -2.2
     - -10.2
   * - setup TNS (ps)
     - not read
     - -104.5
   * - hold WNS (ps)
     - not read
     - +9.5

The worst path is the level-1 loop again (``u_level1_1.head_record[83]`` to
``u_level1_0.head_record[40]``): the head reaches the compare logic through a ``BUFx24`` that
the repair added, whose 31.8 fF wire costs 112.5 ps up to the next gate, and the compare result
runs through a ``BUFx16f`` to 73 loads whose farthest ``AND2x4`` ends 131.7 ps later. The 35 ps
between the repair's own figure and the report after the incremental route was not read in
detail. The layout went on to detailed routing as it stands, and its last violations are left
to the ECO stage.

The same path on the same database, timed once with placement parasitics and once with the
global route's, shows where the repair's figure came from. A net that the repair changes is
timed on placement parasitics until it is routed again, and the compare result's ``BUFx16f``
net to 73 loads reads 41.7 ps to its farthest load on them against 75.8 ps on its global route
(slew 130 against 229 ps), with the same 65 to 68 fF of load. The path reads +48.2 ps on
placement parasitics and -10.2 ps on the global route's. The ECO stage's repair, which times
the nets it changes the same way before they are routed, therefore aims at a 40 ps setup margin.

Detailed routing of that layout took 85 minutes at eight threads (26.4 GB) and ended with one
violation, M2 spacing. The ECO stage's extraction then read the routed block::

   [INFO FLW-0985] routed, slow: setup WNS -56.8 ps, hold WNS -22.9 ps
   [INFO FLW-0985] routed, fast: setup WNS 197.1 ps, hold WNS -13.9 ps
   [INFO FLW-0989] routed: setup TNS -5302.4 ps, 19 slew violations

The margins therefore gained nothing after routing (-56.8 ps against -51.1 ps without them).
Why the extra repair did not survive routing was not read beyond the path above, where the nets
that the repair changes are the ones estimated short.

Wire buffers off the route
--------------------------

The routed third run (after its ECO, sign-off -42.0 ps) was read again path by path. Of its 81
failing endpoints, 80 start at one register, ``u_level1_1.head_record[83]``, whose bit reaches
the compare logic at x 51 um by way of the die's north edge::

   place11414     BUFx10_ASAP7_75t_SL   (166.3, 53.3)   the level-1 node's head
   wire14266      BUFx16f_ASAP7_75t_SL  (113.9, 136.8)  75.8 ps
   rebuffer14411  BUFx24_ASAP7_75t_SL   (114.2, 109.8)  36.0 ps, then 141.6 ps of wire
   _075951_       OA211x2_ASAP7_75t_SL  (51.0, 38.7)    the compare

The two buffers were put in by the repair after global routing, along the net's global route,
which crossed the SRAM wall near its north end. With that register's paths taken out of the
timing, the worst path of the block is ``u_leaf_2.select_r`` to ``u_leaf_2.event_dup_q`` at
-3.8 ps. A count over the routed block found 95 buffers more than 5 um outside the box of the pins
that they join, and all 64 that stand more than 20 um outside are such wire buffers, most of them
on the wall's east and west faces (x 113 and 75 um) between y 105 and 137 um. The ECO stage now
takes those buffers out and lets its repair buffer the nets again (runs/eco_routing.rst).

One run tried to keep the loop's nets short in the global route itself: from the same placement,
the tree again with clock leaves cut at 32 um (for the three clock pins at 61.8 ps) and global
routing with ``-critical_nets_percentage 10``. It gained nothing, and both settings were taken
back::

   [INFO FLW-0009] Clock clk slack -14.428     (-10.186 on the third run's global route)

The count after that global route found 97 buffers off their nets' box (95 before), and the
worst path was the loop again, a head bit on a ``BUFx3`` that drives 102 um straight to the
compare without a detour.
