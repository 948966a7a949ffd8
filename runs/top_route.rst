Top from the clock tree to routing
==================================

The top was taken again from synthesis against a frozen copy of the partition's clock-tree
database on its new floorplan, whose notch is 138.24 x 43.2 um. The partition's outline and the
top's die are unchanged. All figures rest on views written from that database, so they are
estimates until the routed partition's views replace them.

Global routing over the partitions
----------------------------------

The last run found no vertical capacity over SW and SE. The partition's abstract obstructs M1 to
M6 over the L and M7 only under its 22 pairs of supply straps, and the top adds no blockage there.
The global router, however, blocks a macro on the top routing layer wherever the macro obstructs
the layer below it, so with M7 as the top layer, the solid M6 took all of M7 over the partitions.
The resource report on the last run's database shows it, M7 holding no more than the notches, the
spine and the strips give it:

.. list-table::
   :header-rows: 1

   * - top routing layer
     - M7 resources
     - M7 after adjustment
     - overflow after the first pass
   * - M7
     - 1,060,637
     - 716,353
     - 20,478
   * - M8, with no capacity
     - 2,063,336
     - 1,465,925
     - 988

The route stage therefore gives the global router M8 as its top layer, with a layer adjustment
of 1.0 so that it holds nothing, and restores M7 as the top layer before detailed routing. The
route hook fails if any guide runs on M8.

On this run's clock-tree database, global routing with that setting took six minutes. Vertical
overflow is gone, but 31 gcells stay over on M4 and M6 after 30 extra iterations, so the route
stage does not yet pass::

   M6              526531         47587            9.04%             1 /  0 / 27
   Total          5798849        713936           12.31%             2 /  0 / 31
   [ERROR GRT-0116] Global routing finished with congestion.

All 31 lie in the column of gcells at x 230.85 to 233.13 um, astride the east edge of SW, where a
gcell that the partition half covers keeps no horizontal capacity for the nets that step out of
the spine.

Scan port budgets in func mode
------------------------------

The partition's scan ports keep 0.5 ns each way, so the top's budget of 0.5 ns left nothing for
the flight from a partition pin to the die port. On the last run's tree that flight took 212 ps
at the slow corner (``u_partition_sw/scan_out[7]`` to ``scan_out[27]``, three buffers), which
with 30 ps of uncertainty leaves 258 ps for the port. The func-mode budgets of ``scan_in*`` and
``scan_out*`` are therefore 200 ps, in the SDC and in the sign-off entry for ``scan_*`` in func
mode. Shift keeps half the shift period, and ``scan_enable`` and ``test_mode`` keep half the
period in both modes. The partition's own budgets are unchanged.

The new budgets were not yet timed by mode, so the flight on this floorplan is not measured.

Clock balance
-------------

The partition's slow view now carries a real tree:

.. list-table::
   :header-rows: 1

   * - arc of ``clk``
     - rise (ps)
     - fall (ps)
   * - ``min_clock_tree_path``
     - 282.8
     - 298.2
   * - ``max_clock_tree_path``
     - 369.0
     - 399.7

The flow takes the mean of the max arc, 384.3 ps, as the partition's insertion delay.

Left on the tool's macro tree, the partitions joined the 43 clock gates there. The tree builder
then delayed the register tree to the partitions' insertion delay, and the gated and free
branches of the hub drifted apart: setup stopped at -389 ps on
``u_hub.u_ring_master.ring_out_data[24]``, and hold repair on 3,673 endpoints, mostly scan inputs
of hub flops at -119 ps, ran out of buffers::

   [INFO RSZ-0032] Inserted 6763 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hanging the partitions on the finished register tree does not reach either. The partitions'
clock pins lie at the far ends of the notches, 170 to 340 um from every net of the tree that
arrives early enough, and on the last run's tree those nets put 270 to 1,060 ps of slew on the
pin. The flow therefore takes the partitions' clock pins off the net before the tree, clocks them
after it from the port through a ``BUFx24`` and repeaters every 80 um or less, and holds the hub's
tree back with a chain of ``BUFx4`` at its root until the partitions' latest registers meet the
hub's mean.

With that, hold repair after the tree finished at the normal margin of 10 ps::

   [INFO FLW-1019] Hub tree held back by 10 buffers, partitions' registers now -14.3 ps from the hub's.
   [INFO RSZ-0032] Inserted 5876 hold buffers.

.. list-table::
   :header-rows: 1

   * - partition
     - clock pin, slow (ps)
     - latest registers, slow (ps)
     - from the hub's mean of 636.9 ps
   * - ``u_partition_nw``
     - 259.8
     - 644.2
     - +7.2
   * - ``u_partition_ne``
     - 257.8
     - 642.2
     - +5.2
   * - ``u_partition_sw``
     - 218.1
     - 602.4
     - -34.5
   * - ``u_partition_se``
     - 216.2
     - 600.5
     - -36.4

Setup repair after the tree stopped at -360 ps, 220 endpoints, all behind
``u_hub.u_ring_master.ring_out_data``. The same paths stopped at -389 ps with the tool's macro
tree, and both runs delay the hub's tree by about 200 ps, so the bound between ``clk`` and
``ring_clk`` appears to count the later ``clk`` latency. That has not been traced.

Not run
-------

The route stage in the flow, detailed routing, fill, the GDS and the final report. Timing by
mode was not run at any stage of this run. The flow's placement check fails as on the last run
(10 unconstrained endpoints and the partitions' bounding boxes over notch cells). The GDS merge
reads the partition's layout from ``PARTITION_GDS`` once that file exists, and until then
``GDS_ALLOW_EMPTY`` names ``ctr_partition``, so a GDS written now would leave the partitions
empty.

Routed partition, wider spine
-----------------------------

The top was taken again from synthesis with the routed partition's views (before the partition's
ECO) as its abstract, and the spine widened from 8.64 to 10.368 um, the width that the plan's
stepped-channel count asks for. The floorplan counts 661 vertical tracks on M3, M5 and M7 in the
spine, 24 of them under supply wires, for the 453 nets of the south end.

The -360 ps behind ``u_hub.u_ring_master.ring_out_data`` in the last two runs was not a clock
problem. Timed in func mode at the slow corner alone, on the last run's tree, the worst path
there had +624 ps. The flow's SDC leaves ``scan_enable`` and ``test_mode`` free and gives them the
shift period by a multicycle, but toward ``ring_clk`` registers the ring crossing's
``set_max_delay 1000`` from ``clk`` takes precedence, and the input delay counts from the hub's
late tree. A flow-only bound of 10 ns from the two controls to ``ring_clk`` now stands beside the
multicycle; sign-off holds both controls by case analysis and never sees it.

After the tree, the partitions' latest registers came 222 ps after the hub's, and eight
``BUFx4`` at the hub's root brought them to +0.4 ps. Hold repair inserted 5,463 buffers. Setup
repair in the flow's session stopped at -176 ps on ``out_valid``; timed in func mode at the slow
corner alone, the database reads -83.6 ps on three endpoints, all input ports into clock-gate
enables (``out_ready`` into ``u_hub.u_output.u_head_gate``: the port net's 105 ps and the gate's
clock 213 ps ahead of the registers' mean), hold +7.3 ps.

Global routing, in gcells overflowed after the extra iterations:

.. list-table::
   :header-rows: 1

   * - spine (um)
     - setting
     - overflowed gcells
   * - 8.64
     - 30 extra iterations
     - 31, M4 and M6, at the east edge of SW
   * - 10.368
     - 30 extra iterations
     - 5, M6 (47, 48, 31, 10, 9, 5 at every fifth iteration)
   * - 10.368
     - 60 extra iterations
     - 4, M6
   * - 10.368
     - M7 obstructed along the partitions' spine edges while the global router runs
     - 0 (after 25 extra iterations)

Every gcell left over in the second and third rows lay at a partition edge on the spine, below the
notches of SW and SE, where the router stepped a net from the spine onto M7 over the partition
with an M6 segment across the edge (``net7396`` from the spine at 239.8, 79.9 um to a hub cell in
SE's notch went up M7 at x = 245 um). The partitions' M6 is solid to their edges, so no wire can
do that. A strip of 2.28 um of M7 along each partition's spine edge is therefore obstructed while
the global router runs, and the route hook removes it before detailed routing.

Timing at global route and the route stage
-------------------------------------------

The route stage's own repair after global routing is off at the top (``SKIP_INCREMENTAL_REPAIR``):
the legalizer was still in its diamond search for 71 slew buffers 45 minutes after they were
inserted (read with gdb), most likely because it reads each partition's bounding box as solid,
as the placement check does. Antenna repair is off too: the kit has no antenna rules, and its
placement check failed on the hub's cells in the notches for the same reason.

Timed in func mode at the slow corner alone with global-route parasitics, the top reads setup
-214.5 ps (36 endpoints, TNS -1,663 ps) and hold -50.3 ps (724 endpoints). The setup misses are
input ports into clock-gate enables and the late merge's credit registers. Each port net runs
unbuffered from the south edge to the port buffer, which placement put beside the hub:
``recovery_valid`` carries 40.5 fF at 334 ps of slew and takes 217 ps before its buffer, and
``late_ready`` 38.9 fF and 214 ps. The clock gates are clocked 200 ps ahead of the hub's mean
register arrival, against which the port budgets count. Detailed routing was started on this
database all the same, to take the top to GDS in this pass; buffering the spine's port nets
from the south strip is the next change at the top.

Detailed routing
----------------

Detailed routing of the top (six threads, 13.7 GB) went from 12,390 violations after its first
pass to 1,717 after the second and 401 after the fourth, and then stayed between 365 and 440
(iterations 4 to 12), and came down to 213 by the 56th of its 64 iterations, where this pass
ended without a routed database. At its tenth iteration all but four of them lay in the two strips, at
y 0 to 9 um and 285 to 294 um, along the partitions' outer edges: metal spacing on M4 to M6, V5
cut spacing and M5 end-of-line rules between the feed nets, the partitions' pins there and the
strips' VDD and VSS straps (``net888`` against ``u_partition_nw`` and against ``VDD``). The strips
carry the top's M5 and M6 straps at a pitch of 4.32 um beside the partitions' rows of feed pins;
whether the straps or the pins' spacing leave the feed nets too little room has not been read.

Supply straps at the partitions' feed pins
------------------------------------------

The same database was routed again from global route with eight threads. It went from 12,390
violations after the first pass to 379 after the 23rd iteration and 215 after the 52nd, as on
the last run. The router's report at the 60th iteration of the last run holds 213 violations, and
every one of them is against ``VDD``, 209 on M5 (84 shorts, 72 end-of-line keep-outs, 52 spacing)
and one each on M6, M7 and V6. They lie in two rows, at y 8.50 um (south) and 285.22 um (north),
96 nm from the partitions' outer edges.

The top's M5 straps in the strips end at their last via. For ``VDD`` that was the stacked via to
M8, since the M8 grid of 17.28 um put a ``VDD`` strap across each of those edges (7.26 to 8.86 um
in the south, 283.74 to 285.34 um in the north). The partition's 528 feed pins on its outer edge
are M5 stubs 24 nm wide, 0.24 to 0.38 um apart, and a strap pair is 0.31 um wide, so no offset of
the M5 grid clears them (the best found leaves -0.14 um). A net that reaches its pin from the
strip then meets the end of a ``VDD`` strap 96 nm below it::

   VDD M5                   40.632   0.787   40.752   8.544
   feed_b_data[43] (M5)     40.764   8.640   40.788   8.880   u_partition_sw

The M8 pairs now repeat every 8.64 um, the strip's height, each from 1.36 to 6.16 um above a
multiple of 8.64 um. Both strips then hold a whole pair away from the partitions' edges, and the
M5 straps end at the rails, more than 1 um below the pins.

Port buffers at their ports
---------------------------

Placement left 259 of the 2,563 buffers that stand alone on a port's net more than 30 um from
their ports. A hook after global placement now moves each of them to the rows nearest its port
(2,555 moved, 15.3 um on average), and the repair after global placement buffered the long wires
that follow (247 buffers in 119 nets). With both changes, the top was taken again from its
floorplan (the partition's final views as its abstract):

.. list-table::
   :header-rows: 1

   * - at global route, func, slow corner alone
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold endpoints
     - overflow
   * - last run
     - -214.5 (36 endpoints)
     - -1,663
     - -50.3
     - 724
     - 0
   * - port buffers at their ports, M8 at 8.64 um
     - -88.7 (11 endpoints)
     - -224.1
     - -48.7
     - 669
     - 0

The worst setup path is now the clock gate's own clock, not the wire::

   642.6  642.6   clock network delay (propagated)
   550.0 1192.6 ^ input external delay
    57.2 1253.5 ^ input2124/Y (BUFx2_ASAP7_75t_SL)
                  u_hub.u_output.u_head_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   399.0 1399.0   clock network delay (propagated), at the gate's CLK

The port's budget counts from the hub's mean register arrival (642.6 ps), and the gate is clocked
244 ps before it. The hold misses run from the partitions' outputs into the hub's input queues,
whose registers lie at the late end of the hub's tree (683.5 ps against the partitions' 224.2 ps
at the clock pin and about 372 ps inside), so they need hold buffers, which the top's ECO adds
only with its repair switched on.

Detailed routing of this database (six threads) went from 11,280 violations after the first pass
to 25 after the third iteration and 9 after the fifth, all of them at the notches' edges on M3,
M4 and M6, and reached 0 in the 16th iteration. The final report then stopped on the supplies::

   [WARNING PSM-0039] Unconnected instance input1550/VDD at location (20.493um, 0.810um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

No row of the top had a stacked via from M5 to M8. The M6 straps repeat every 4.32 um, ``VSS``
at 1.48 um and ``VDD`` at 1.86 um above each multiple, and the new M8 straps (``VSS`` 1.36 to
2.96 um, ``VDD`` 4.56 to 6.16 um) lay over them in the strips, the spine and the hub alike.
``check_power_grid`` on the floorplan reports the fault for both nets on this run's database and
none on the last run's, so the top's pin hook now checks both supplies right after the grid is
built. A first correction, with each M8 strap over M6 straps of its own net only, failed that
check on both nets: pdngen drops a stack from M5 to M8 whose M6 landing overlaps any M6 strap.
The M8 straps are now 1.2 um wide and lie between the M6 pairs, ``VDD`` at 2.3 to 3.5 um and
``VSS`` at 4.3 to 5.5 um above each multiple of 8.64 um, and the check passes on both supplies
with the stacks in place.

Taken again from the floorplan with that grid (commit 06ea6e3), the top placed and routed
globally as before: 2,555 port buffers moved to their ports, 252 buffers on the long nets after
them, the hub's tree held back by seven buffers (partitions' registers -2.6 ps from the hub's
mean), and hold repaired in the clock-tree stage to +10.0 ps with 3,691 buffers. Global routing
ended with no overflow. Timed by mode with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold endpoints
   * - func, slow
     - -77.7 (4 endpoints)
     - -158.6
     - -42.4
     - 1,266
   * - func, fast
     - +94.4
     - 0
     - -28.6
     - 1,485
   * - shift, slow
     - +355.1
     - 0
     - -26.3
     - 40
   * - shift, fast
     - +611.5
     - 0
     - -21.5
     - 41

Detailed routing (eight threads, beside the top's sign-off run and a clean-clone CI run) went
from 10,999 violations after the first pass to 1,152, 701 and 17, held at 6 from about the
tenth iteration (M6 shorts of two nets at the notches' inner edges, ``net2276`` against SW at
x 95.04 um and ``net7751`` against NE at x 381.89 um, where an M6 landing reaches 59 to 123 nm
into the partition), and ended after 64 iterations (80 minutes, 22.5 GB) with one::

   violation type: Short
      srcs: inst:u_partition_sw net:net2276
      bbox = (94.9170, 144.0800) - (95.0400, 144.1120) on Layer M6

The strips are clean. The ECO, which reroutes such nets only in its repair round, passes the
database through. Its session, with both modes and the flow's SDC on extracted parasitics, reads
setup -185.7 ps and hold -80.9 ps, against -179.6 ps and -91.2 ps on the first layout, where
sign-off read -141.4 ps and -41.4 ps. The flow's final report found both supplies connected,
with a static drop of 1.20% on ``VDD`` and 1.06% on ``VSS``, and the GDS was written with the
partitions merged. Sign-off has not run on this layout.

Frozen RTL, gate copies and repair at global route
--------------------------------------------------

The layout of the top's clock record (section Repair at global route), with the tree built on
the routed partition's views, was routed in detail at six threads in 63 minutes (17.9 GB) beside
the partition's own route, and ended with no violation. The ECO stage's extraction of the routed
top, with the flow's SDC (test controls free), read::

   [INFO FLW-0985] routed, slow: setup WNS 2.3 ps, hold WNS -49.8 ps
   [INFO FLW-0985] routed, fast: setup WNS 187.2 ps, hold WNS -48.6 ps
   [INFO FLW-0989] routed: setup TNS 0.0 ps, 57 slew violations

With the repair switched off, the stage passed the block through to fill and GDS. A whole
sign-off run on that database was killed by the kernel for memory (its own process at 23 GB,
beside the partition's ECO route) after its timing checks had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - First top run
     - Frozen RTL, routed, no ECO repair
   * - setup, func SS
     - -141.4 ps, 20 endpoints
     - -25.2 ps, 25 endpoints (``late_ready`` into a gate copy's enable)
   * - hold, FF
     - -41.4 ps, 593 endpoints
     - -8.8 ps, 14 endpoints (NW partition's ``lat_data`` into the late queue's capture)
   * - slew over 320 ps, SS
     - 62 pins
     - 36 pins, worst 407.5 ps
   * - nets without parasitics
     - not read
     - 9, the hub's delay chain
   * - crossings, equivalence, structure, grid, design, bench, corners
     - not compared
     - pass

The nine nets lost their parasitics to the names of the hub's delay chain (``clk_hub_delay[N]_buffer``),
whose bracketed index inside a flat name the SPEF reader does not match; the ECO stage now renames
such cells. The macro check's LEF item differs because the partition's views had lost the L
(the views keep it since commit dc21548), and its overlap item is the 'tool:' row, unchanged
with sign-off 1.6d (140,685 overlaps). DRC, LVS, power and IR drop did not report before the
run was killed.

A partial sign-off run (drc, lvs, power, ir, clocks, sdc, constrained, exceptions, goals, levels)
on the same database supplied the rest. LVS passes, and its pending short row is removed. DRC ran
on 270 of the 1,350 windows and judged 10 markers, all ``M5.S.2`` (minimum vertical spacing of
M5, 40 nm), at y 103.44 um and x 119.83 and 322.54 um among others, places symmetric about the
die's centre line that were not read. The grid's via landings (``M6.W.2``), the strips' edges
(``M5.AUX.3``, ``M5.S.1``) and the M8 crossings (``V7.M7.EN.1``) of the first top run gave none.
Clock slew at TT passes, and its pending row is removed. Port-register skew reads 77.1 ps at SS
(64 of 286 registers over 50 ps, the worst ``u_hub.u_recovery.held_data[26]``, 77 ps after the
mean). Power and IR drop stopped on the delay chain's names. The goals check had no figures in a
partial run, and the levels check reads the partition's failing run.

Flat timing
-----------

``make flat-timing`` on this top (before its ECO repair) and the partition's third run on the
new outline (after its ECO), with extracted parasitics and the partition's SPEF read once for
each instance::

   func slow setup: WNS -42.0 ps, TNS -4700.3 ps, 326 failing endpoints
   func slow hold: WNS -16.0 ps, TNS -44.8 ps, 7 failing endpoints
   func fast setup: WNS 178.1 ps, TNS 0.0 ps, 0 failing endpoints
   func fast hold: WNS -10.1 ps, TNS -451.9 ps, 212 failing endpoints
   shift slow setup: WNS 372.7 ps, TNS 0.0 ps, 0 failing endpoints
   shift slow hold: WNS -26.9 ps, TNS -57.8 ps, 6 failing endpoints
   shift fast setup: WNS 596.0 ps, TNS 0.0 ps, 0 failing endpoints
   shift fast hold: WNS -14.2 ps, TNS -4610.0 ps, 990 failing endpoints

Setup is the partition's level-1 loop in each of the four instances. The table of port budgets
(runs/rebudget_table.rst) was written again from this run with ``make rebudget``; the partition's
SDC has not taken its budgets, since the layouts it rests on are not final (the top's ECO has not
routed), and no single budget yet closes in all four contexts for ``feed_*`` in, ``win_*``,
``rcv_*``, ``lat_*`` and ``event_*`` out.
