ECO repair on the routed blocks
===============================

The ECO stage reads the detailed-routed database, times it with per-corner parasitics extracted
in a session of its own, repairs slew, setup and hold, legalizes the new and changed cells,
destroys the wires of every net that they touch and routes those nets again. Both levels were
run from copies of their routed databases with ``ECO_REPAIR=1``: the partition from
``5_2_detail.odb`` of the routed partition (``runs/partition_route.rst``), the top from the
corrected grid's routing (the last section of ``runs/top_route.rst``).

Partition: legalization
-----------------------

The first repair round inserted 215 hold buffers, 35 buffers to split loads and 6 for slew, and
resized 270 cells (83 to a larger size, 187 to a faster Vt). All cells that existed before the
repair were then locked for ``detailed_placement``, the resized ones included, so a cell that
grew stayed where it stood, over its neighbour. On that database ``check_placement`` reads::

   [WARNING DPL-0005] Overlap check failed (30).
   [WARNING DPL-0011] Padding check failed (30).

No router can clear overlapping cells. Only cells whose master and location are both unchanged
are locked now, so the legalizer moved 476 cells (the 256 new ones and 220 of the resized
ones), at most 15.8 um, and ``check_placement`` on the stage's output passes.

Global routes on a database read from disk
------------------------------------------

The top's repair stopped in its first setup pass::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39154_/Y' and net
   'u_hub.core_rst_n' at grid (218595, 6555): found route to 1 pins, expected 2

The net runs from the south strip up the spine on M7, and its guides reach both loads. The
segments that the global router holds after ``global_route -start_incremental`` on the
database read from disk were written out with ``grt::write_segments``: the file was empty. The
incremental router does not load the guides, so the resizer saw every net without a route and
found only the load in the driver's gcell (``hold9725/A`` there, ``place6753/A`` 115 um up the
spine). The partition showed the same as 195 warnings ``RSZ-0075 makeBufferedNet failed``.
``grt::have_routes`` loads the guides from the database, after which the segment file holds
the net's whole route, and the stage now calls it first and stops if the database has no
guides. The top's repair then passed its setup repair. The partition still gives 361 RSZ-0075
warnings, which were not read, and its repair reached the same slack as before.

Top: hold repair
----------------

At the top, the resizer's hold repair made one pass over 2,776 endpoints and stopped at -52.2 ps
at the fast corner (RSZ-0064), and a second call gained nothing on the worst endpoint, nor did a
call with ``-allow_setup_violations`` (setup -246.5 ps, hold -52.2 ps). The worst endpoint,
``u_hub.u_late_merge.buffer[2].count[1]$_SDFF_PN0_/D``, has 582 ps of setup slack and no hold
buffer on its path, although the repair's debug output shows four inserted for it. The repair
backs out a buffer when the design's worst setup slack drops below the margin or when its
driver's slew rises by a fifth. ``-allow_setup_violations`` lifts only the first, so the slew
rule is the likely one, on nets that go from extracted to estimated parasitics once changed.
The stage therefore puts ``BUFx2_ASAP7_75t_R`` in front of each endpoint
left below the margin, one at a time, while the endpoint keeps 30 ps of setup slack::

   [INFO FLW-0983] Inserted 1463 hold buffers at 1306 endpoints, 47 left below the margin.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS -187.3 ps, hold WNS 8.0 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS -140.3 ps, hold WNS -10.4 ps

Setup TNS went from -1,453 to -3,646 ps in that step, which has not been read. The extracted
parasitics also put the partitions' clock pins 77 ps earlier than global-route parasitics do
(``u_partition_sw/clk`` at 54.1 ps against 131.5 ps at the fast corner), which is most of the
hold that the top needs here.

The first run with these buffers stopped after legalizing 3,235 cells, at the search for wires
over changed cells::

   Error: eco.tcl, 207 invalid command name "_shape"

The stage's script had been edited (comments only) while that run read it. The same code
passed that step in a separate session after 587 inserted buffers and in the next whole run,
which legalized the cells and wrote the database for routing::

   [INFO FLW-0996] 883 nets have wires over new or moved cells.
   [INFO FLW-0987] Routing 884 nets again, 1 of them for the detailed router's violations.
   [INFO FLW-0993] 9469 nets to route.

The top's detailed route of that database had not started when this record was written.

Partition: detailed routing
---------------------------

The first detailed route of the repaired partition (six threads) stopped 23 minutes in, at 70%
of its first pass::

   [ERROR DRT-1231] Pin u_leaf_2.u_slots.mark_q\[181\]$_DFF_P_/SE does not have access point

Neither that flop nor any cell within 1.5 um of it was changed, and ``pin_access`` alone on the
same database found an access point for every pin (``#stdCellPinNoAp = 0``). The stage destroyed
the wires of the flop's four nets and routed again, and the second attempt started from the
first one's 7,051 markers. It went from 19,632 violations after the first pass to 8,307, 7,922
and 7,085, and stood at 7,077 during the fifth, so it was stopped after 2 h 8 min.

For the second run the flop's four nets were left unrouted in the database ahead of routing, and
every iteration's report was written (``-drc_report_iter_step 1``). That run met no DRT-1231 and
went from 12,586 violations after the first pass to 1,256 after the second. In that report 465
markers name a clock net and 351 of them are clock root nets (``clknet_0_*``, 129 nets) too close
to ``VDD`` or ``VSS`` on M1 and M2. None of those nets was routed again by the ECO, and only 12
of the 465 lie within 0.5 um of a new or changed cell (75 of the 791 other markers)::

   violation type: Metal Spacing
      srcs: net:VDD net:clknet_0_u_leaf_0.u_head_queue.data0_clk
      bbox = (23.7820, 71.5590) - (23.8190, 71.5860) on Layer M2

The marker lies between the rail and the M2 landing of the net's stacked via at a sink, 25 nm
apart, which meets M2's own spacing but not the double spacing of the tree's rule
``CTS_NDR_41`` that the net carries. The original route made the same vias, and its reports at
the 5th and 10th iterations name no clock net at all. Read back from the database, the existing
wires are apparently held to the rule in full, so the ECO's router keeps reporting them and
ripping up their neighbours. The routing session now takes the non-default
rules off its nets (113 on the partition) and puts them back once the router has finished.

Routed again from the same database with the rules off, the partition went from 12,182
violations after the first pass to 724, 383, 27, 9 and 9. Its first pass took 15 minutes against
24 to 33 before. The nine left at the fifth iteration all lie at the notch's inner corner and
its top edge (x 95.04 um, y 43.2 um), M2 and M5 spacing to the notch's obstruction and the wires
next to it, the same kind as the four that the original route ended with::

   violation type: Metal Spacing
      srcs: obstruction: ... net:net20068
      bbox = (151.4040, 43.2000) - (151.4280, 43.2590) on Layer M5

That run ended without a result: it still held nine violations in the router's sixth
stubborn-tiles iteration when its process was stopped, so its timing after routing was never
extracted.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS slow (ps)
     - hold WNS slow (ps)
     - hold WNS fast (ps)
     - setup TNS (ps)
     - slew violations
   * - partition, routed, extracted
     - -63.5
     - -26.8
     - -20.0
     - -13,835
     - 132
   * - partition, repaired, before routing
     - -29.0
     - 18.5
     - 10.0
     - -320.5
     - 35
   * - top, routed, extracted
     - -185.7
     - -73.0
     - -80.9
     - -771.1
     - 94
   * - top, one hold repair call, before routing
     - -187.3
     - -29.6
     - -52.2
     - -1,453
     - 94
   * - top, with the hold buffers at the endpoints, before routing
     - -187.3
     - 8.0
     - -10.4
     - -3,646
     - 94

Not run
-------

Neither level has a finished routed database from this version of the stage yet, so there is
no timing after routing, no fill, final report or sign-off run on a repaired layout, and the
partition's and the top's configurations keep ``ECO_REPAIR = 0``. The top's detailed route was
not started. The change
in setup TNS at the top's hold buffers has not been read, nor has the rule that backs out the
resizer's own hold buffers been confirmed.

On the new outline
------------------

The partition of commit e524c21 (216.0 um outline, frozen RTL, clock leaves split) was routed in
detail at eight threads in 87 minutes, down to one violation: M5 spacing between ``net11445``
and the notch's obstruction at x 94.52 um, y 43.20 um, the corner where the SRAM wall meets the
notch's top edge. The ECO stage then read the routed block with extracted parasitics::

   [INFO FLW-0985] routed, slow: setup WNS -51.1 ps, hold WNS -17.4 ps
   [INFO FLW-0985] routed, fast: setup WNS 202.2 ps, hold WNS -10.5 ps
   [INFO FLW-0989] routed: setup TNS -3819.9 ps, 4 slew violations

Setup is the level-1 loop again (``u_level1_1.head_record[98]`` to ``u_level1_0.head_record[38]``),
where the compare result is buffered to the two nodes' 128 record multiplexers and its last
``AND2x2`` waits 121 ps on the wire. Global route had read -2.2 ps on the same tree. The repair
round met before routing, with 168 resized cells, 7 buffers and 73 hold buffers::

   [INFO FLW-0985] repaired, before routing, slow: setup WNS 0.2 ps, hold WNS 17.0 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS 202.2 ps, hold WNS 10.0 ps

Its route did not converge twice, and was stopped each time:

.. list-table::
   :header-rows: 1

   * - ECO routing
     - Nets routed again
     - Violations after iteration 0
     - Last iteration read
   * - every resized cell's nets
     - 906 (835 over changed cells)
     - 13,927
     - 6,100 at the 30th
   * - threshold-voltage swaps kept in place (132 of the 168)
     - 362 (287 over changed cells)
     - 10,881
     - 4,774 at the 5th

Both attempts also stopped once on ``u_leaf_2.u_slots.valid_q[208]/SE`` with DRT-1231, although
the flop and its neighbours stood where the routed block had them, and routing the flop's own
four nets again did not help the first time. The wires passing over such a cell on M1 and M2
are now routed again as well (commit 88779a5). A third attempt with that change stopped on the
same pin, routed 32 nets again, and then passed pin access, so the wires over the cell were the
cause. Its first iteration again read 9,709 violations at 90%, and it was stopped there. Why a few hundred nets routed again leave thousands
of violations has not been read; the router's reports of the first iterations were not
examined. The partition went on to its final stages with the ECO's repair switched off (see
runs/partition_signoff.rst).

Every wire routed again
-----------------------

Each partial route above spent its first iteration on the whole block: the third attempt's
track assignment covered all 767,671 guides, and its first iteration took 11 minutes and 24 GB,
about what the first route of the block takes. With ``ECO_ROUTE_ALL`` the stage now destroys
every signal and clock wire after the repair and routes the block again along the kept guides,
with the clock tree's non-default rule in place, as the first route did.

On the partition routed with the margins (runs/partition_route.rst), the repair, with a setup
margin of 40 ps for the nets that it changes, resized 615 cells (461 of them to another Vt),
inserted 29 buffers to split loads and 36 hold buffers::

   [INFO FLW-0985] routed, slow: setup WNS -56.8 ps, hold WNS -22.9 ps
   [INFO FLW-0985] repaired, before routing, slow: setup WNS -4.7 ps, hold WNS 10.8 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS 197.1 ps, hold WNS 10.0 ps
   [INFO FLW-0989] repaired, before routing: setup TNS -5.9 ps, 4 slew violations

The resizer's rebuffering failed on the loop's own drivers (``[WARNING RSZ-0075] makeBufferedNet
failed for driver u_level1_1.head_record\[83\]$_SDFFE_PN0P_/QN``, more than 1,000 such warnings),
so the repair stopped 4.7 ps short of met and 44.7 ps short of its margin. The route of all
65,313 nets followed the first route's course:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First route
     - ECO, every wire
   * - 0
     - 35,169
     - 35,488
   * - 1
     - 7,168
     - 7,219
   * - 2
     - 6,172
     - 5,931
   * - 3
     - 279
     - 213

The route ended with no violation after 43 iterations in 74.5 minutes (eight threads, 25.7 GB),
where the first route had kept one after 64, and the stage's extraction of the result read::

   [INFO FLW-0985] after the ECO, slow: setup WNS -42.0 ps, hold WNS 11.2 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 196.1 ps, hold WNS 9.4 ps
   [INFO FLW-0989] after the ECO: setup TNS -1156.1 ps, 3 slew violations

.. list-table::
   :header-rows: 1

   * - Partition, slow corner
     - Routed
     - Repaired, before routing
     - After the ECO's route
   * - setup WNS (ps)
     - -56.8
     - -4.7
     - -42.0
   * - setup TNS (ps)
     - -5,302.4
     - -5.9
     - -1,156.1
   * - hold WNS, fast (ps)
     - -13.9
     - 10.0
     - 9.4
   * - slew violations
     - 19
     - 4
     - 3
   * - router violations
     - 1
     - not routed
     - 0

The stage now closes the routed block's violations other than setup: the router's violation,
hold, and most of slew. Setup lost 37.3 ps of the repair's gain in routing, as the nets that the
repair changed took their routed wires, much as the margins before routing did.

At the top, the repair of the routed top (margins 10 ps, flow SDC) inserted 2 buffers for slew,
resized 7 cells and inserted 3,744 hold buffers for 2,872 endpoints, and read setup +5.9 ps and
hold +10.0 ps at the fast corner before routing, with 17 slew violations left. Only the changed
nets and those over new cells were routed again (10,604 nets). The router read 19,406 violations
after its first iteration and 5,444 at 80% of its second, against 20,330 and 2,909 for the top's
first route, and it was stopped there to free memory and time for sign-off. The same repair was
then routed with every wire again (eight threads): the router went from 21,143 violations to 0,
as the first route had, but the stage's extraction read::

   [INFO FLW-0985] after the ECO, slow: setup WNS -67.2 ps, hold WNS 25.8 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 143.5 ps, hold WNS 5.3 ps
   [INFO FLW-0989] after the ECO: setup TNS -593.4 ps, 17 slew violations

Setup fell from +2.3 ps before the ECO to -67.2 ps (flow's SDC), while sign-off had found hold
missing on 14 endpoints only. The repair's 3,744 hold buffers answer the flow's SDC, which leaves
the test controls free, and its 10 ps margin, not sign-off's modes. The worst setup path after
the ECO was not read, nor was sign-off run on that layout. The top's repair is switched off again
until its hold targets follow sign-off's modes.

Reading the routed block as sign-off does
-----------------------------------------

Three faults made the stage's timing of a routed block differ from sign-off's, and each was
found on the frozen RTL's routed top, where the stage read hold -49.8 ps at the slow corner and
2,390 failing endpoints at the fast one, against 14 at sign-off, and read the gate enable that
sign-off fails by 25.2 ps as +91.9 ps.

- The extraction ran in its own session on the database as the router wrote it, and the stage
  renamed the flow's ``[N]`` cells (``clk_trunk_buffer[*]``, the partitions' clock flights, the
  hub's delay chain, the enables' repeaters) only after reading the SPEF, which then did not
  match them (288 STA-1648 and STA-1650 warnings). The clock flights had no wire, so the
  partitions' clock pins read up to 110 ps early. Both sessions now rename first. On the same
  database the stage then reads hold -13.5 ps at the slow corner and -12.5 ps at the fast one.
- The stage SDC keeps each port budget's reference register as picked on the tree's estimates.
  On the routed top the one for ``late_ready`` (``owed[3]``) stands 41 ps ahead of the routed
  mean, worth 45 ps on the enable's path. The stage now reads the block's SDC again once the
  extracted parasitics are in, and then the parasitics once more: the enable reads -26.5 ps,
  against -25.2 ps at sign-off.
- With only the SPEF read, the resizer had no estimate for a net that it changed (EST-0027), so
  it timed its own changes without wires. Placement estimates are now set under the SPEF.

A routed block that meets timing now passes the stage unrepaired, since a repair means routing
every wire again.

Wire buffers off the route
--------------------------

On the partition, 80 of the 81 failing endpoints came through two buffers that the repair after
global routing had put on a detoured global route (runs/partition_route.rst), and every reroute
along the kept guides carried the detour again. The stage was run on the partition's routed
database (before its earlier ECO, setup -56.8 ps) with buffers that stand more than 20 um outside
the box of their pins taken out::

   [INFO FLW-1035] Removed 75 buffers standing over 20 um off their nets' pins in 2 rounds.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 40.0 ps, hold WNS 16.3 ps
   [INFO FLW-0985] after the ECO, slow: setup WNS -121.1 ps, hold WNS 12.4 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 169.0 ps, hold WNS 9.1 ps
   [INFO FLW-0989] after the ECO: setup TNS -27832.8 ps, 30 slew violations

The router converged to no violation in 60 iterations, but the head bit's ``BUFx10`` was left
driving the compare 115 um away with no buffer: the repair's rebuffering fails on these nets
(RSZ-0075, 384 warnings), and the placement estimate read the bare wire short. The worst path
runs on through a ``load_slew`` buffer that the repair placed 30 um from its 73 loads.

The stage now moves those buffers instead, each halfway between its driver and the centre of its
loads, in twelve rounds, taking in any buffer that the moves leave off its box. The chain of the
head bit then lies on its straight path: ``wire14266`` at (128.5, 48.9) um and ``rebuffer14411``
at (91.6, 43.7) um in the corridor under the wall, where they stood at (113.0, 136.6) and (113.0,
109.6) um. The repair before routing read +40.0 ps with 221 cells resized and 46 buffers added.

Every wire of that partition was routed again (eight threads, about two hours): the
router came to 4 violations by its 37th iteration and stayed there to its last. The stage's
extraction then read::

   [INFO FLW-0985] after the ECO, slow: setup WNS 9.9 ps, hold WNS 12.3 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 196.7 ps, hold WNS 6.8 ps
   [INFO FLW-0989] after the ECO: setup TNS 0.0 ps, 0 slew violations

The four violations are M5 spacing to the notch's obstruction at its upper edge (y 43.2 um, x 92.5
to 110.7 um), on two nets (``net11436``, ``net11467``) that now run through the corridor under
the wall. They were not repaired.

.. list-table:: Partition through the ECO stage (flow's extraction, read as sign-off reads it)
   :header-rows: 1

   * - Figure
     - Third run (buffers kept on their detours)
     - Buffers taken out
     - Buffers moved onto their path
   * - setup WNS, slow (ps)
     - -42.0 (sign-off)
     - -121.1
     - +9.9
   * - setup TNS, slow (ps)
     - -1,156 (sign-off)
     - -27,833
     - 0
   * - hold WNS, fast (ps)
     - +9.4 (sign-off)
     - +9.1
     - +6.8
   * - slew violations
     - 3 pins (sign-off)
     - 30
     - 0
   * - router violations
     - 0
     - 0
     - 4

Top
~~~

The top's repaired database (port leaves brought to the routed mean, 3 ps hold margin) was routed
again in full at four threads beside the partition's route, in about 1 hour 25 minutes, to
no violation::

   [INFO FLW-0985] after the ECO, slow: setup WNS 29.3 ps, hold WNS 0.3 ps
   [INFO FLW-0985] after the ECO, fast: setup WNS 157.6 ps, hold WNS 1.2 ps
   [INFO FLW-0989] after the ECO: setup TNS 0.0 ps, 9 slew violations

The nine slew violations were not read; before the repair eleven of the twelve pins over the limit
were ring crossings.

Sign-off of both
~~~~~~~~~~~~~~~~

``signoff run signoff/ctr_partition.toml --record -j 8`` on the partition's fourth layout read::

   SIGNOFF FAIL ctr_partition (not signed off): 24 passed; failed: routing, slack, electrical; open: clocks

Slack and electrical failed only on their pending rows, under which nothing failed any more
(setup +9.9 ps, hold +6.8 ps, no slew miss), and the rows are removed. Routing failed on the
router's four M5 spacing violations. Clocks stayed open on the three clock pins of one gate copy
at 61.3 ps at TT. Power read 37.4 mW, and LVS, DRC on its windows, IR drop, gate-level
simulation and mutants passed.

At the top, only the timing group ran (``--only timing``, its own output folder), with the
partition's views of its third run as the top was built and those of the fourth in the views
folder that sign-off reads. Setup (+0.3 ps) and hold (+2.2 ps) passed in both modes, as did
parasitics and port-register skew, so their pending rows are removed; sign-off's setup figure
lies 29 ps under the flow's extraction, which was not read. Nine pins stayed over the slew limit
(``place11377/Y`` and ``place11391/Y`` at 354.3 ps, ring crossings)::

   SIGNOFF FAIL ctr_top (not signed off): 4 passed; failed: parasitics, slack, clocks; open: electrical
