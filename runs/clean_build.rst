Both levels from a clean clone, the north-west clock pin and the pin clearance check
====================================================================================

This record covers the changes made ahead of building both levels again from a clean clone for
the pin rows of commit 212e138: the thread count and order of ``make signoff``, a pin clearance
item in the floorplan check, and the top's clock flights, whose north-west flight had left flat
hold 2.0 ps short (``runs/top_closing.rst``). It then follows the clean-clone build.

``make signoff`` at a pinned thread count
-----------------------------------------

``make signoff`` ran both flows at the default of 4 threads, while every signed-off layout was
built at 8, and the placer and router give other results at another count. The flows now run at
``SIGNOFF_FLOW_CORES`` (8). Once the partition is built, its whole sign-off run, its scan shift
and its clock checks run beside the top's flow, which reads only the partition's views, and flat
timing and the four-state reset check follow both (commit 1997f2d). Serially the steps took about
3.5 h for the partition's flow, 1 h for its sign-off, 3.5 h for the top's flow and 2 h for its
sign-off (the figures of the last builds), more than one working session of the machine.

Pin clearance in the floorplan check
------------------------------------

The floorplan check (``scripts/check_floorplan.tcl``, ``make check-floorplan``) now holds every
signal pin's tip 0.1 um from a supply wire on its layer that lies across its end, and its sides
and corners the layer's spacing from any other (commit e7a85f4). Read on the placed databases:

.. list-table::
   :header-rows: 1

   * - floorplan
     - pins too close
     - finding
   * - signed-off partition (pin rows before 212e138)
     - 7 of 1,046
     - tips 7 nm from an M5 strap's end: ``rcv_data[12]``, ``lat_data[34]``, ``lat_data[47]``,
       ``lat_data[124]``; corners 7 nm from one: ``lat_data[60]``, ``rcv_data[25]``,
       ``rcv_venue[1]``
   * - clean clone of 1997f2d (pin rows of 212e138)
     - 0 of 1,046
     - the nearest pins stand 24 to 96 nm to the side of a strap's end
   * - the clean clone's floorplan with the case ``tests/cases/pin_near_strap.tcl``
     - 1 of 1,046
     - ``feed_a_data[0] M5 tip 0.007 um``

The four tips are the pins whose M5.S.2 markers the top's DRC found. The three corners gave no
marker in the windows that the top's DRC drew. The case ran as its line in ``make check-cases``
runs it (``make orfs-check-floorplan CHECK_EDIT=...`` on a copy of the placed database); the
whole of ``make check-cases`` did not run, as it would rebuild the signed-off partition's
floorplan in its build folder.

The north-west clock flight
---------------------------

The top's routed layout drove the north-west partition's clock pin with 96.9 ps of slew at FF,
against 48.4 to 56.5 ps at the other three, and flat timing read hold 2.0 ps short on the one path
from the hub into that partition's credit input. The four flights were placed symmetric about
block centre, each with its last BUFx12f 62 um from its pin. Their routed wires, read from the
final DEF, differ only in the north-west flight's last net::

   u_partition_nw_clock_2 M2:62.0 M3:2.4 M4:0.3
   u_partition_ne_clock_2 M3:0.6 M4:61.4
   u_partition_sw_clock_2 M2:0.1 M3:0.6 M4:62.2
   u_partition_se_clock_2 M2:4.0 M3:0.6 M4:57.4

The global router had put it on M2 already (its guide ``u_partition_nw_clock[2]``: 62.7 um on
M2, the other three on M4), and the kit's wire table gives M2 46 ohm/um against 20 ohm/um on
M4. The flow set no layer range for clock nets. The router keeps the clock range
(``set_routing_layers -clock``) only for a net that drives no register clock pin, as OpenROAD's
global router reads it, and the partition's clock pin is one in its Liberty view, so the range
alone would leave the last wire free; in the test build below the north-east flight's 5 um last
net went on M2 with the range set. The fix (commit 448a024) therefore does both:

- each flight's last buffer stands 5 um short of its partition's clock pin
  (``flow/ctr_top/clock.tcl``), so each flight has four BUFx12f and its long wires lie between
  buffers;
- clock nets between buffers are held to M4 and above in global routing
  (``flow/ctr_top/route_start.tcl``, ``MIN_CLK_ROUTING_LAYER``).

A test build of the top on the signed-off partition's final views (``make grt BLOCK=ctr_top
BUILD=build/top_t7 PARTITION_STAGE=6_final NUM_CORES=4``), the path that ``make signoff`` takes,
read at global route:

.. list-table::
   :header-rows: 1

   * - reading
     - before (routed top, extracted)
     - test top at global route
   * - clock pin slew at FF, north-west
     - 96.9 ps
     - 15.8 ps
   * - clock pin slew at FF, other three
     - 48.4 to 56.5 ps
     - 15.8 to 16.8 ps
   * - clock pin slew at SS, all four
     -
     - 24.5 to 25.2 ps
   * - flight wires over 6 um on M2
     - 62.0 um (north-west)
     - none: every one on M4 (the first net from block centre also on M5 to M7)

The global route had no overflow, and after its repair the stage read setup +1.7 ps and hold
+9.7 ps (460 hold buffers at global route). The clock tree step held the hub's tree back by five
BUFx4 against six before, since each flight gained a stage.

The test build on to its ECO stage
----------------------------------

The test build was taken on through detailed routing (``make route ... NUM_CORES=6``). The router
ended with no violations, and the ECO stage read the routed top at::

   [INFO FLW-0985] routed, slow: setup WNS -43.7 ps, hold WNS 19.6 ps
   [INFO FLW-0985] routed, fast: setup WNS 135.2 ps, hold WNS -3.4 ps
   [INFO FLW-0989] routed: setup TNS -623.0 ps, 11 slew violations
   [INFO FLW-1053] Partitions' registers -17.0 ps slow, +6.6 ps fast from the hub's on the routed tree, with 5 stages in the hub's chain.
   [INFO FLW-1054] Hub's chain: 1 stages taken out, 0 added; partitions' registers about +9.7 ps from the hub's at the slow corner.

The stage then printed nothing for over 40 minutes. This is the first top on the partition's final
views to reach the ECO stage since its clock edits were written; the early-started tops took no
stage out of the hub's chain. Two changes to ``flow/ctr_top/eco_clock.tcl`` followed:

- The search for registers on port paths traced the fan-in or fan-out of every pin of each late
  register in turn. It now traces once from the data input ports and once from the outputs
  (commit a1191dd). Read on the early-started top's final database, the two searches agree on
  all 361 registers sampled (every 40th register and every ``held_data`` register), 73 of them on
  a port path. The stage, started again with this change alone, stalled at the same place.
- A stack sample of the stalled session showed it inside ``sta::Search::wnsTnsPreamble``, which
  each pin's clock reading called, through ``sta::worst_slack_cmd``, to bring timing up to date.
  After the stage had been taken out, each such update went through every endpoint again, and
  the loop reads 12,000 registers. Timing is now brought up to date once ahead of each run of
  readings (commit 7d1ac9c). The same readings in a separate session, with a buffer added to a
  clock pin, took 27 ms for 50 pins, so the cost came with the stage's removal in this session,
  whose cause in the timer was not looked into further.

With both changes the clock edits and the repair took about five minutes::

   [INFO FLW-1070] Port register u_hub.u_recovery.held_data\[26\]$_DFF_P_ came +62.3 ps from the mean: its gate u_hub.u_recovery.u_held_gate.u_cell_copy_6 is clocked from the port leaf u_hub.u_recovery.u_held_gate.u_cell_copy_4, 53.2 um away.
   [INFO FLW-1071] 301 registers 30 ps or more after the mean, 3 of them on port paths; 1 late gates clocked from a port leaf.
   [INFO FLW-1037] 6 port leaves given 3 BUFx4 and relieved of 0 on the routed tree, now -11.7 to +6.6 ps from the registers' mean of 493.7 ps.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 25.1 ps, hold WNS 19.6 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS 157.3 ps, hold WNS 3.0 ps
   [INFO FLW-0989] repaired, before routing: setup TNS 0.0 ps, 0 slew violations

The tree step of this build inserted 7,960 hold buffers and global route 460 more. The worst
hold path before the tree step's repair, -96.3 ps, ran from the input port ``recovery_data[49]``
into ``u_hub.u_recovery.held_data[49]``, a register behind the held-data gate, whose clock comes
down a port leaf's chain of eleven BUFx4 (313.6 ps at FF) while the input's budget counts from a
reference register clocked at 276.6 ps; after the repair five hold buffers stand on that input.

The partition from a clean clone
--------------------------------

``make final views BLOCK=ctr_partition NUM_CORES=8``, the first flow step of ``make signoff``,
ran in a clean clone of commit 1997f2d with an empty build folder, beside the test build of the
top. It took 4 h 27 min (00:47 to 05:14), the detailed route 1 h 36 min of it. The clone was then
brought to commit 3e0ad03, whose changes touch none of the partition's stage inputs, and ``make
signoff`` was started in it at 05:14. Its partition step found every stage up to date and wrote
the views again; every view came out byte for byte the same and kept its date, so the top's
flow, which the step's views feed, started from them once.

.. list-table::
   :header-rows: 1

   * - reading (the flow's own)
     - signed-off partition (pin rows before 212e138)
     - clean clone
   * - hold buffers, tree step and global route
     - 1,350 and 236
     - 1,340 and 91
   * - routed, before the ECO, slow
     - setup -27.3 ps, hold 8.6 ps
     - setup -17.0 ps, hold 10.5 ps
   * - ECO repair
     - 212 buffers, 817 resized, 112 hold buffers
     - 168 buffers, 646 resized, 48 hold buffers
   * - after the ECO's route, slow
     - setup +27.0 ps, hold +19.9 ps, one slew violation (the rebuild of 9aaed9e, equal to it)
     - setup +17.7 ps, hold +1.2 ps, no slew violation
   * - after the ECO's route, fast
     - hold +6.5 ps
     - hold +1.6 ps
   * - router violations after the ECO's route
     - 0
     - 0
   * - closing rounds
     - two, by hand
     - none needed (``eco-close: after pass 0: 0 slew violations, 0 router violations``)
   * - floorplan check, pin clearance
     - 7 of 1,046 pins too close
     - 0 of 1,046

The test build's ECO route and first closing round
--------------------------------------------------

The test top's ECO route ended with no router violations and read, in its own session with the
block's SDC::

   [INFO FLW-0985] after the ECO, slow: setup WNS 3.3 ps, hold WNS 0.8 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 139.0 ps, hold WNS -3.9 ps
   [INFO FLW-0989] after the ECO: setup TNS 0.0 ps, 2 slew violations

Hold at FF fell from +3.1 ps before routing to -3.9 ps. Read again on the routed database, two
endpoints miss: the scan inputs of ``u_hub.u_recovery.held_data[2]`` (-3.9 ps) and
``held_data[17]`` (-2.5 ps), each fed from another held-data register whose gate copy hangs on
another port leaf's chain. The ECO's leaf balancing gave the capturing copy's chain a twelfth
BUFx4 (``u_cell_copy_4_port_delay_eco_0``), 23.0 ps of it routed, so the capture clock came
after the launch by more than the one hold buffer between them covers. The 3 ps hold margin of
the top's ECO (``flow/ctr_top/config.mk``) is less than the 7 ps that routing moved this path;
the partition's repair, at 10 ps, lost 9 ps on its own re-route and kept +1.2 ps. ``make
eco-close`` started the slew round (``eco-close: after pass 0: 2 slew violations, 0 router
violations``), which repairs hold to no margin and routes again only the nets that it touches.

The slew round then repaired hold at no margin (two hold buffers) and routed 12 nets again::

   eco-close: after pass 0: 2 slew violations, 0 router violations
   eco-close: round 1 with ECO_ROUTE_ALL=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_CLOCK_TCL=
   [INFO FLW-0985] after the ECO, slow: setup WNS 2.1 ps, hold WNS 20.1 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 138.3 ps, hold WNS 3.0 ps
   [INFO FLW-0989] after the ECO: setup TNS 0.0 ps, 0 slew violations
   eco-close: after pass 1: 0 slew violations, 0 router violations

Only the two slew violations started that round: the closing rounds looked at slew and the
router's violations, not at hold. They now also run while the stage reads hold below zero after
its route, with the slew round's settings (commit 403e382). Read on copies of the test build's
logs with the flow's commands stubbed out, the rule picks a slew round for the first pass's log
(also with its slew count set to 0) and stops on the second's::

   eco-close: after pass 0: 2 slew violations, 0 router violations, hold WNS -3.9 ps
   eco-close: round 1 with ECO_ROUTE_ALL=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_CLOCK_TCL=
   eco-close: after pass 0: 0 slew violations, 0 router violations, hold WNS 3.0 ps

A third fault case, a route log whose hold reading is unparsed, stops the rounds (``make
check-eco-close-case``: all three cases failed as expected). The test build's fill, final stage
and flat timing had not run when this record was written. The top's setup, +2.1 ps on the flow's
reading after the round, is thin against sign-off's extraction.

The partition's sign-off in ``make signoff``
--------------------------------------------

``signoff run signoff/ctr_partition.toml --record -j 4``, the partition's sign-off step of ``make
signoff`` in the clean clone, ran beside the top's flow from 05:23 and took 3,045 s to its last
group::

   SIGNOFF PASS ctr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv`` by ``--record`` and copied from the clone: setup
slack +17.7 ps and hold slack +7.6 ps (the signed-off build: +27.1 and +6.5 ps), power 37.41 mW,
cell area 9,680.7 um2, wire length 636,003 um, 49,510 timed endpoints. The DRC group passed on the
windows that it draws; the floorplan check above stands in for the notch pins that it may not
draw. The top's flow in the same run had reached detailed routing at 06:15, and its ECO will not
end before the machine's session does.

Flat timing of the test top
---------------------------

``make -j1 flat-timing FLAT_BUILD=build/flat_timing_t7
TOP_RESULTS=build/top_t7/results/asap7/ctr_top/base``, on the test top's final database after its
closing round, with the signed-off partition (the one whose views it was built on)::

   func slow setup: WNS 13.2 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   func slow hold: WNS 14.4 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   func fast setup: WNS 135.3 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   func fast hold: WNS 1.1 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   shift slow hold: WNS 23.7 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   shift fast hold: WNS 1.1 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)

Flat hold at FF is met, by 1.1 ps, where the early-started top with the north-west flight on M2
read -2.0 ps; setup at SS is +13.2 ps (+5.0 ps before). Both modes meet at both corners. This is a test layout, built on the old partition; the release run
builds the top on the partition rebuilt above.

The release run on a new machine
--------------------------------

The machine was replaced between sessions, and its build folders went with it: the clean clone's
partition, its views and the top's flow, which was in detailed routing, and the test top
``build/top_t7`` with its flat timing. The figures above that name those builds stand as they
were read. ``make signoff`` started again at 07:00 in a new clean clone of commit b24fe46 with an
empty build folder, and the clone was brought to eec3722 at 10:37, during the partition's
detailed route. The commits between them touch the SRAM model, the hold buffer count, records and
the README, and none of the partition's stage inputs.

The partition's flow had reached its clock tree at 07:56 and detailed routing at 08:27. Global
route ended with no overflow, and its repair read::

   [INFO GRT-0018] Total wirelength: 769503 um
   [INFO RSZ-0046] Found 93 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   [INFO FLW-0009] Clock clk slack 23.055

The detailed route took 3 h 13 min to reach no violations, where the first clean build's took
1 h 36 min from the same inputs at the same thread count. It came down to 16 violations at its
seventh iteration (10:40) and then stayed between 16 and 34 through its stubborn and guide
iterations, each of 25 s to 8 min, until it cleared them at 11:39::

   [INFO DRT-0195] Start 19th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 34.
   Viol/Layer          M4     M5
   EOL                  1      0
   Metal Spacing        1     11
   eolKeepOut          21      0
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:12:12, elapsed time = 03:12:45, memory = 20705.57 (MB), peak = 25828.82 (MB)

All 34 markers of the twentieth iteration's report lie between y = 43.447 and 43.679 um, at eleven
pins on the notch's north edge, the four of the old M5.S.2 markers among them (``rcv_data[12]``,
``lat_data[34]``, ``lat_data[47]``, ``lat_data[124]``). Read on the placed database at
``lat_data[60]``: the pin is an M5 shape from y = 43.200 to 43.440 um at x = 168.540 to 168.564 um,
and the M5 ``VDD`` strap, 0.12 um wide, runs north from y = 43.447 um at x = 168.372 to 168.492 um,
with its via stack to the rails at its foot. The pin's tip thus stops 7 nm short of the strap's
end, 48 nm to one side of it. The kit's M5 rules ask 24 nm beside a wire of a track's width and
72 nm beside one 0.12 um wide (the layer's spacing table, read by ``getSpacing`` in OpenROAD). The
pin rows and the floorplan check's pin clearance used the 24 nm. The router leaves the pin
northward on M5 or on M4 beside the via stack, and either wire runs alongside the wide strap
(``Metal Spacing`` on M5) or ends against its vias (``eolKeepOut`` on M4).

The pin rows now keep a pin the spacing that each supply wire's width asks for, and the floorplan
check tests the same (commit 7540cf6):

.. list-table::
   :header-rows: 1

   * - floorplan
     - pin clearance
   * - this run's placement (old rows)
     - FAIL, 11 of 1,046 pins, corners 25 to 49 nm from an M5 strap
   * - floorplan with the new rows (``build/pin_test``, its ``2_floorplan.odb``)
     - pass, 0 of 1,046; the eleven pins moved by 48 to 288 nm, no other pin moved
   * - ``tests/cases/pin_near_strap.tcl`` on the new floorplan
     - FAIL as expected, tip 0.007 um
   * - the restarted run's placement on 7540cf6 (12:10)
     - pass, 0 of 1,046, with every other floorplan check (utilization 51.5%, 8 chains)

The top's pin rows use the same procedure. A top floorplan built with them (``build/top_pin``,
started early on this run's partition at global route) placed every pin without a stop for want
of a free track. The floorplan check covers the partition only, so the top's pins were not checked
against the new spacing.

The change restarts the partition's flow from its floorplan. ``make signoff`` in the clone was
stopped at 11:40, as its ECO stage began, and started again on 7540cf6. Its synthesis was kept,
since none of its inputs changed. The route of the new rows has not yet run, so whether they take
the router back to about 1 h 36 min is not known.

Other steps of this session, while the partition routed:

- The SRAM model now fails a run that reads the same word at two consecutive edges. The port is
  single, so no write can come between, and read data is used only in the cycle after the read
  (the plan, section Venue leaf). This catches the partition's one surviving mutant, 102, which
  re-reads the word of the cycle before. With the mutant on, seven of the twelve bench runs fail.
  The partition's bars now read 30 of 30 and 20 of 20, and the top's are unchanged at 29 of 30 and
  17 of 20, from ``signoff run ... --only bench,coverage,mutants -j 4`` at each level. Gate-level
  simulation of the synthesized partition with the new model passed all twelve runs from every
  start (``--only gatesim``, 741 s). Its final-netlist item could not run, as no final database
  existed yet. Gate-level simulation of the top with the new model has not run.
- The bench took 65.1 s for all twelve runs at the top and 74.8 s at the partition, on a machine
  that was also routing. The function guide's budget is 40 s, and the bench before the model's
  change took 62.2 s under the same load. It has not been measured on a quiet machine.
- ``make hold-buffers`` counts the hold buffers of a database by the ends of their chains. On
  this run's partition tree, 1,196 of 1,340 run from an input port to a register's D
  (``runs/partition_clock.rst``).
- CI (``.ci/run`` in a clean clone of eec3722 with an empty HOME) passed 9 of 9 in 38 min beside
  the detailed route, over its 20 minutes on a loaded machine.
