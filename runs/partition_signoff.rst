Partition sign-off
==================

First whole run
---------------

``signoff run signoff/ctr_partition.toml -j 4`` (signoff 1.6d) ran whole on the routed partition
of commit 64e17cc, the database that the ECO stage had passed through with its repair switched
off. It took 42 minutes. The verdict was FAIL, with 18 checks passed::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 115 pins over; worst u_recovery.port_data[7]$_DFF_P_/SE 0.3933 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
         fail SS: 32 of 77395 loaded nets have no or partial parasitics (unrouted or open?): _005976_, ...
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.063043 ns (at least 0), u_level1_1.head_record[106]$_SDFFE_PN0P_/QN
              to u_level1_1.head_record[96]$_SDFFE_PN0P_/D; 276 of 24059 endpoints miss, by 6.472 ns in all
         fail hold/func/SS: -0.031415 ns (at least 0), scan_in[7] to u_leaf_2.u_line_b.f1_data[33]$_DFF_P_/SI;
              4 of 24059 endpoints miss
   ERROR power        the parasitics do not fit the layout (instance scan_out_buffer\[0\]:A not found)
   ERROR ir           (the same)
   FAIL  routing      5 of 21 items passed (corner spacing on M2 to M6, 1,455 on M2 and 8,218 on M3)
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 9 items passed
         fail rule/V1.M2.EN.2: 22020 of 'enclosure of V1 by M2 on one side : 5nm'
         fail rule/M3.S.6: 2717 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  record       runs/signoff.csv has no row for ctr_partition

Passed among others: equiv, crossings, corners, macros, coverage (99.6% of lines, 98.3% of
branches), bench, rtl, gatesim (24 runs), mutants (100%, control mutants 85%), sdc, clocks,
constrained, exceptions, placement, grid and size. Timing figures of the run: setup -63.0 ps at
SS, +161.0 ps at TT and +196.3 ps at FF in func; hold -31.4 ps at SS; clock latency 288 ps and
skew 96 ps at the port registers; port skew 26.8 ps.

What each failure came from
---------------------------

- Patches. The ECO stage extracted parasitics in the session that then wrote the routed
  database, and extract_parasitics drops the detailed router's patches. Without them the layout
  lost its via enclosures and corner fills, which gave the 22,020 enclosure markers, the corner
  spacing markers and the 10 wires missing from the GDS. The ECO now extracts in a session of its
  own and never writes a database that has been extracted.
- Names. The scan stitch names its port buffers ``scan_in_buffer[N]`` and ``scan_out_buffer[N]``
  and their nets ``scan_in_buffered[N]``. A SPEF reader takes such a flat name for a bus bit, so
  those cells lost their pins' parasitics (the 32 partial nets) and the power check could not
  read the SPEF at all. The ECO renames them with an underscore, and the top's scan stitch no
  longer makes them.
- Setup. The ECO stage's own timing had read +91.4 ps on this routing where the final report
  and sign-off read -63 ps: parasitics attached by extract_parasitics did not reach the slow
  corner. The ECO now reads a written SPEF for each corner, and its first figures come close to
  sign-off's: setup -63.5 ps at the slow corner against -63.0, hold -26.8 ps against -31.4.
- Slew. The scan enable's buffer tree drives the recovery unit's flops at 393 ps, over the 320 ps
  limit. The flow's SDC gives ``scan_enable`` a one-cycle budget in the func period, and the
  repair at placement left these nets. The ECO now runs repair_design first.
- test_mode. The partition has no reset synchronizer, so nothing inside reads ``test_mode``; the
  port stands in the plan's port list. It is listed under ``[[allow]]`` with that reason.
- Record. The run was not made with ``--record``; runs/signoff.csv is written by ``make signoff``.

Second whole run
----------------

``signoff run signoff/ctr_partition.toml --record -j 4`` on the partition rebuilt through the
new ECO stage with its repair switched off (commit 1d9ecf3's flow: the router's patches kept,
the scan port buffers renamed). It took 44 minutes. FAIL, with 23 checks passed, among them LVS,
parasitics, power (41.4 mW at the workload's activity), IR drop (0.95% against 1.0%), equiv,
crossings, clocks, gatesim, bench, coverage and mutants::

   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/M2: 2 ... scan_in_buffered_2 at 95.034 26.343 um, ... at 95.034 3.465 um
         fail rules/Metal_Spacing/M5: 2 ... net20068 ... at 150.024 43.234 um, ... at 153.864 43.234 um
   FAIL  drc          3 of 4 items passed
         fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (184.68, 43.44) ...
         note: the deck ran on 68 of the die's 336 windows
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.063043 ns ... 276 of 24059 endpoints miss, by 6.472 ns in all
         fail hold/func/SS: -0.001165 ns, scan_in[4] to u_leaf_1.late_record_q[73]$_DFF_P_/SI; 1 endpoint
         fail hold/shift/SS: (the same)
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 115 pins over; worst u_recovery.port_data[7]$_DFF_P_/SE 0.3933 ns (at most 0.32)
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The 22,020 enclosure markers, the missing GDS wires and the partial parasitics of the first run
are gone, and with the scan port nets annotated, hold at the scan inputs went from -31.4 ps to
-1.2 ps. What fails is the routed block's own state: the four router violations, setup on the
level-1 node's loop, and the scan enable's slew.

The ECO's repair round had been tried first on this routing. Before routing it brought setup at the
slow corner from -63.5 to -29.0 ps and hold to +10 ps (the worst remaining setup endpoint a clock
gate's scan enable, which only the flow times), with 215 hold buffers, 35 buffers splitting loads
and 270 resized cells. The detailed router first stopped on a pin without an access point
(``u_leaf_2.u_slots.mark_q[181]/SE``, DRT-1231); with that cell's nets routed again it ran, but
stayed between 3,370 and 3,348 violations (615 shorts on M2, 735 end-of-line keep-outs on M2) from
its fourth iteration on, where the block's first route had come down to 351 and then 36. The round
is switched off until the cause is read; its repaired database is kept outside the repository.

On the same routed database, the project's scan shift simulation passes all eight chains (1,465
and 1,466 flops), and the clock checks pass at every corner and mode: clock-pin slew at most
205.6 ps against 320 ps over 15,125 pins, mean register arrival 287.8 ps (slow), 221.3 ps
(typical) and 184.1 ps (fast).

New outline, frozen RTL
-----------------------

``signoff run signoff/ctr_partition.toml --record -j 8`` (signoff 1.6d) ran whole on the
partition of commit e524c21: the 216.0 x 138.24 um outline, the frozen RTL and the clock tree
with split leaves, routed in detail at eight threads (87 minutes, one violation left), then
passed through the ECO stage with its repair switched off, since the repair's route did not
converge (runs/eco_routing.rst). The ECO stage's renaming of cells that share a net's name
(commit 18b5994) was in it. It took 28 minutes::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _078878_/B 0.4553 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed
         fail pending/hold/*/SS: nothing fails under the pending row ctr_partition:slack:hold/*/SS
         fail setup/func/SS: -0.051059 ns (at least 0), u_level1_1.head_record[98]$_SDFFE_PN0P_/QN
              to u_level1_0.head_record[38]$_SDFFE_PN0P_/D; 245 of 24399 endpoints miss, by 3.819 ns in all
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 107.89 ps (at most 60), u_leaf_0.rcv_ready_q$_SDFF_PN0_/CLK; 5 of 11788 pins over
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M5.S.2: nothing fails under the pending row ctr_partition:drc:rule/M5.S.2
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M5: 1 ... net11445 and obstruction ... at 94.536 43.234 um
   SIGNOFF FAIL ctr_partition (not signed off): 23 passed; failed: drc, slack, clocks; open: routing, electrical

The grid, design, crossings, equivalence, LVS, macros, parasitics, corners, bench, coverage, RTL,
exceptions, constraints, SDC, power, IR drop, gate-level simulation and mutants checks passed,
and the goals check passed the outline of 29,860 um2 against 30,000. The deck ran on 62 of the
die's 308 windows with no marker that it judges, so the notch edge's M5.S.2 markers of the old
outline are gone, as is hold (+4.5 ps). Two of the failures are pending rows that nothing fails
under any more, and both rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline, commit 64e17cc
     - New outline, commit e524c21
   * - setup WNS, func SS (ps)
     - -63.0 (276 endpoints)
     - -51.1 (245 endpoints)
   * - hold WNS (ps)
     - -1.2
     - +4.5
   * - slew over 320 ps, SS
     - 115 pins
     - 4 pins
   * - clock slew over 60 ps, TT
     - none
     - 5 pins, 107.9 ps
   * - port-register skew, SS (ps)
     - not read
     - 20.9
   * - router violations
     - 4
     - 1
   * - DRC markers judged
     - 4 (M5.S.2)
     - 0
   * - cell area (um2)
     - 11,010.6
     - 9,648.1
   * - die area (um2)
     - 32,248.6
     - 29,859.8
   * - power (mW)
     - 41.4
     - 37.3

The setup miss is the level-1 loop, which global route read at -2.2 ps on the same tree: the
compare result is buffered to both level-1 nodes' 128 record multiplexers, and after detailed
routing its last ``AND2x2`` waits 121 ps on the wire. The clock slew is one leaf cluster,
``clock_leaf_198``, of six registers of which ``u_leaf_0.rcv_ready_q`` stands 40 um from the rest
(x 73.3 um against 113 to 116 um), so its ``BUFx6f`` drives a long wire. The cluster split cut
only parts of 12 registers or more; it now cuts any part wider than ``CLOCK_LEAF_SPAN``, which
has not yet been routed. The driver of the pin with 455 ps of slew was not read.

Third run on the new outline: margins and the ECO's route
----------------------------------------------------------

The same placement (commit e524c21's tree) was taken again from the clock tree with small wide
leaf clusters split (commit cfdbadf), setup margins of 50 ps after the tree and 25 ps at global
route (runs/partition_route.rst), and the ECO stage's repair switched on with a 40 ps margin and
every wire routed again (runs/eco_routing.rst). Detailed routing ended with one violation, and
the ECO's route with none. ``signoff run signoff/ctr_partition.toml --record -j 8`` on that
layout (commit f1d6ad3's flow) read::

   SIGNOFF FAIL ctr_partition (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical

Routing failed only because its pending row had nothing left to fail under, and the row is
removed. The rest passed as before, among them LVS, equivalence, DRC on its 62 windows, IR drop,
power (37.4 mW), gate-level simulation and mutants, and hold at +9.35 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run, commit e524c21
     - Third run
   * - setup WNS, func SS (ps)
     - -51.1 (245 endpoints, 3.82 ns)
     - -42.0 (81 endpoints, 1.16 ns)
   * - hold WNS (ps)
     - +4.5
     - +9.4
   * - slew over 320 ps, SS
     - 4 pins, 455 ps
     - 3 pins, 388.6 ps
   * - clock slew over 60 ps, TT
     - 5 pins, 107.9 ps
     - 3 pins, 61.8 ps
   * - router violations
     - 1
     - 0
   * - cell area (um2)
     - 9,648.1
     - 9,698.2
   * - power (mW)
     - 37.3
     - 37.4

The worst setup path runs from ``u_level1_1.head_record[83]`` to ``u_level2.head_record[65]``,
the level-1 loop again. The three data pins over 320 ps are the loads of one net
(``net14095``), which a ``BUFx16f`` that an earlier slew repair put in (``wire14096``, at x 75,
y 88 um) drives over about 120 um to three gates at x 173, y 63 um, on 41.7 fF of wire, a wire
that the estimates read short like the loop's. The clock pins over 60 ps at TT are three of the
22 registers that one copy of the head queue's clock gate (``u_leaf_0.u_head_queue.u_data0_gate.u_cell_1``)
drives over a span of about 17 x 21 um, on 11.5 fF of wire; the leaf clusters are held to 24
registers and 40 um, and this one sits near both bounds.

Shapes in the notch
-------------------

The pictures of the routed partition showed shapes in the notch, from its west edge about 25 um
east over its full height, with a ragged east edge. A query of every layer of the final GDS over
the notch (x 77.76 to 216.0 um, y 0 to 43.2 um) found no shape except the cell's boundary on
layer 235, a rectangle over the whole die, and 2,670 text labels anchored on the notch's west
edge (the pins toward the hub, on five GDS pin and label layers), none anchored inside. The shapes
were those labels, which KLayout draws as glyphs running east from their anchors.
``scripts/gds_picture.py`` now leaves texts out, and the pictures in the README show the notch
empty. The boundary rectangle on layer 235 remains, which neither level's DRC or LVS flagged.
