RTL faults, their bench cases and the layout of the mended RTL
==============================================================

Simulation at the ports of both levels found five faults in the RTL of commit cf04e63. Each was
given a bench case, written from the interface specification, which fails on that RTL, and the
RTL was then mended and frozen again at commit abe7b37
(the plan, RTL freeze). The mends change the partition and the hub, so both levels are laid out
again from the new RTL.

Faults and cases
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - fault
     - case (run)
     - on the RTL before the mend
     - mend
   * - a late record dropped at an occupied late register during a gap release ended the
       release at an empty slot, and the venue and its partition's merge stopped for good
     - ``late_drop_in_release`` (gaps)
     - ``venue 8 STATUS 00000007, n+1000 still waits beyond the window``
     - the release ends only at a taken head slot or one that F2 claims, and a drop only holds
       its step for that cycle (commit 27e1eb7)
   * - F2 stalled for the cycle in which F3 loaded the head after the first record or a skip,
       so line B's next record overflowed its holding register and was dropped
     - ``first_record_pairs``, ``skip_pairs`` (ab_skew)
     - ``venue 0 drop counter 1 after copies on line B beside its skip to 454, expected 0``, and
       numbers missing on ``out_*`` on all sixteen venues
     - F2 classifies against the head that F3 is loading, and a skip's marks count for its
       range in that cycle (commit d2500fd)
   * - a ring response that fell due before ``core_in_reset`` crossed to ``ring_clk`` was
       answered normally after ``rst_n`` asserted
     - ``response_cut_by_reset`` (resets_core)
     - ``op 1 answered with op 5 launched 20.072 ns after rst_n asserted``, 9 of 13 points
     - a copy of ``rst_n`` on ``ring_clk`` that asserts at once, released through a reset
       synchronizer of its own, turns a due response into an error (commit b703b14)
   * - the recovery credit loop took six cycles, so four credits carried 0.67 beats a cycle
       into one partition
     - ``recovery_burst`` (bursts)
     - ``128 beats for partition nw offered back to back took 190 cycles, expected about 128``
     - the partition's beat buffer takes ``rcv_*`` without a separate port register, and the hub
       spends a returned credit in the cycle that it registers it (commit 1eae900)
   * - drops above one a cycle waited in a three-bit backlog that saturated
     - ``lone_second_beats`` (overflow)
     - ``venue 3 drop counter rose by 307 for 600 lone second beats``
     - the partition's ``event_drop`` carries each venue's count in three bits, and the hub's
       counters add it (commit abe7b37)
   * - a copy of m-256 classified in the cycle in which m's release step wrote its mark went
       late on its own old mark, and its late load cleared m's new mark, so a later copy of m
       was discarded as a duplicate
     - ``mark_reuse_probe`` (overflow)
     - ``mark reuse: venue 2 number 14281, released by the timer, not delivered, expected on
       late (14025 completed 4 cycles after the nominal release and went on late)``
     - a late record clears its slot's mark only if no mark for the number 256 away was
       requested in its F2 cycle (commit afcaec1)

The first five were found at the ports of the RTL of commit cf04e63 and mended up to the freeze
at abe7b37. The sixth was found after that freeze, by a case written for a weakness read from the
mended leaf, and the RTL is now frozen at afcaec1. Two more cases close the gaps that the first
cases left:

* ``late_drops_beside_release`` (gaps) drives the first fault's second sequence, with
  timestamps that go back with the sequence number, in five rounds on venue 0, which the
  partition's mutants meet, and three on venue 13. It fails on the leaf of 27e1eb7^ with
  STATUS 7 and HEAD stopped inside the release.
* ``first_record_order`` (ab_skew) checks the completion order after a venue's first record.
  Line A completes n, line B n+1 in the same cycle or the next, and line A n+257 two cycles
  after n. In completion order n+1 is taken and n+257 merges after one gap marker. It fails on
  the leaf of d2500fd^ with n+1 on the late stream and a second gap marker on all sixteen
  venues.

With the sixth mend, ``signoff run --only lock,design,bench`` passes at both levels on commit
afcaec1, and ``mark_reuse_probe`` fails the partition's overflow run on the RTL before it.

A throw-away Icarus run of the partition after the mends placed a line record's last beat from
five cycles before to five cycles after a recovered record's second beat on ``rcv_*``, right
after reset, and read which of the two set the head. The line record went first up to the same
cycle and the recovered record from one cycle later (up to one cycle later on the RTL of
cf04e63). The interface specification states this offset (Feed lines).

Bench, coverage and mutants on the frozen RTL
---------------------------------------------

``signoff run --only lock,design,bench`` passed at both levels on abe7b37 (16 of 16 items at the
top, 15 of 15 at the partition, the twelve runs taking 83 s and 81 s beside the partition's
placement). ``--only coverage,mutants`` on the same RTL:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ctr_top
     - 100% (876)
     - 99.52% (417 of 419)
     - 26 of 30
     - 17 of 20
   * - ctr_partition
     - 100% (488)
     - 99.57% (231 of 232)
     - 30 of 30
     - 19 of 20

Both bars are met. The new RTL brought four survivors that the bench had not met before:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - mutant
     - case
     - outcome
   * - partition 109, ``~r_pick`` stuck at 1 in ``a_idle`` (a waiting line-A record and a
       recovered record both selected)
     - ``recovery_beside_waiting`` (gaps)
     - caught in a hand-applied copy: ``venue 0 number 10316 delivered on late, expected on out``
   * - top 11, a counter clear that reaches another kind of the same venue
     - ``counter_clears`` (ring)
     - caught by sign-off's mutant run: ``venue 0 counter 3 reads 0 after the clear of counter
       2, expected 3``
   * - top 16, the partition's recovery beat count without its reset
     - ``recovery_buffers_reset`` (resets_core)
     - survives. The pops drain the count within about five cycles of any reset, so only a reset
       shorter than the 64 cycles that the interface specification asks could show it
   * - top 30, ``advance`` inverted in ``head_moved``
     - none
     - survives. It moves by one cycle the cut-over at which a recovered record beside a waiting
       line record merges or goes late (a hand-applied sweep of -4 to +7 cycles), an order that
       the interface specification leaves open

With the three cases, ``make ci`` on commit 25290cc catches 27 of 30 and 17 of 20 in control at
the top and 30 of 30 and 19 of 20 at the partition, with 100% of lines and 99.52% and 99.57% of
branches. The bench changed the partition's draw, whose one survivor was then 92 (line A's
holding register leaving when it is not consumed, ``ctr_leaf_line.v:76``). It cannot change an
output. Line A's register is valid and not waiting only in the cycle after a load, and no record
can complete on the line in that cycle, since the load took the second beat and a second beat
right after it is an orphan. So ``free``, ``load`` and ``drop`` never differ. Sign-off's prover
marked it equivalent in two mutant runs on the RTL of abe7b37, with the bench of 25290cc and with
three of the new cases (``make ci`` had left it undecided), and a hand-applied copy gave logs identical to the unchanged RTL on all twelve runs. The
``duplicate_counts`` case (ab_skew) was written for it all the same. Every venue takes eight
records on line A with copies of the first one to six on line B, one cycle ahead to three
behind, and a repeat of the first number, and each duplicate counter must read its exact count.
It fails with the duplicate events of venues 0 and 1 swapped in ``ctr_part_events.v``.

``make ci`` on commit 631a506 (RTL of afcaec1 with all the cases above) passed its nine steps in
33 minutes:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
     - bench runs
   * - ctr_top
     - 100% (878)
     - 99.52% (417 of 419)
     - 27 of 30
     - 17 of 20
     - 81 s
   * - ctr_partition
     - 100% (490)
     - 99.57% (231 of 232)
     - 30 of 30
     - 20 of 20, 2 more proved equivalent
     - 96 s

The top's six survivors are those of abe7b37 (16, 28, 30, 96, 100 and 101), and stand in
``signoff/pending`` (top_mutant_survivors). The partition has none.


Layout of the mended RTL
------------------------

``make signoff`` started from a clean clone of db632e8 at 8 threads. The partition has eight
ports more (1,054), all on the notch's east-facing edge. Its placement, read with the project's
checks on a copy of the database:

::

   setup at slow corner: WNS 7.9 ps, TNS 0.0 ps
   hold at fast corner: WNS -8.3 ps
   utilization of the free area: 51.9% (9478 of 18270 um2)
   SLVT share: 7.6% of cells
   pass  pin clearance: 0 of 1054 pins too close to a supply wire
   pass  chain coverage: 11725 of 11725 scan flops on a chain

The eight chains hold at most 1,466 flops. A placement with only the first, second and fourth mends, at
four threads, read setup -2.0 ps, against -3.0 ps on the RTL of cf04e63, so F2's compare against the
head being loaded did not lengthen the worst path at placement.

The clock tree inserted 1,329 hold buffers. Global route needed its 60 congestion iterations and
then a second round with the clock net's non-default rule taken off: 1 to 4 gcells stayed over
by one track, all in the gcell column at x = 110.0 to 110.6 um, y = 42 to 55 um, where the
corridor under the SRAM wall meets the east channel below the third SRAM's pins. The route took
43 minutes, and its incremental route after the slew repair (239 buffers on 116 nets) had run
for 50 minutes without an end when the run was stopped.

Every horizontal route of the corridor passes that column, whose gcells held 3 to 24 horizontal
tracks, one fewer than their routes needed, while M6 carried 23% of its capacity over the
block. The platform's routing script reserves 25% of every layer for the detailed router, and
``ROUTING_LAYER_ADJUSTMENT`` in the block settings was never read. M6 holds no cell pins, so
global routing now reserves 10% of it (``flow/ctr_partition/route_layers.tcl``, read by the route
and ECO stages). The route stage was run again from the same clock tree:

.. list-table::
   :header-rows: 1

   * - M6 reserve
     - overflowed gcells at iteration 10
     - extra iterations
     - global route
     - wirelength
   * - 25% (commit db632e8)
     - 48
     - 60, and 26 without the clock NDR
     - 43 min
     - 764,529 um
   * - 10% (commit 546ec9a)
     - 18
     - 12
     - 3.5 min
     - 749,751 um

The repair after it put 167 buffers on 84 nets for slew, and its incremental route took 7 s.
The stage then read setup WNS 0 against its 25 ps margin (worst slack +25.7 ps) and no hold
violation, after 67 setup buffers and 268 hold buffers.

An early top on the views of this partition's clock tree (``make grt BLOCK=ctr_top
PARTITION_STAGE=4_cts``, six threads, commit 546ec9a) stopped in its clock step::

   [ERROR ODB-0440] Attempt to connect iterm u_hub.u_late_merge.queue_bank\[3\].queue_row\[7\].u_gate.u_cell_copy_3/CLK to a null net

Two gate copies of the late queue's register file, ``queue_bank[1].queue_row[11]`` copy 4 and
``queue_bank[3].queue_row[7]`` copy 3, have clusters of four registers with the same centre, so
their two stand-in flops stood on one point, and the tree builder clocked only one of them. The
clock script now moves a stand-in along by a site until its place is its own, and names any
stand-in that the builder leaves unclocked (FLW-1074). With that (commit ef7bff8) the early top
built its tree (partitions' registers +5.5 ps from the hub's, gated clusters +8.7 to +58.5 ps
from the ungated registers at FF) and routed globally with no overflow in 1 min 45 s. At global
route it read setup -21.6 ps, at a clock gate copy's enable in the late merge, and hold -92.0 ps,
which the early top leaves to the routed partition's views, since it repairs hold only on them.

The partition of abe7b37 then routed in detail with no violations in 1 h 41 min (33,686
violations after the first iteration, 5,508 after the third, none after the seventeenth). Its
ECO stage read setup WNS -27.7 ps at SS on the extracted wires (TNS -554.7 ps, one slew
violation), and its repair came to +28.9 ps before routing (108 buffers, 464 cells resized, 44
hold buffers). That run was left to finish at low priority only for what its routing of the ECO
shows, since the sixth fault changes the leaf. ``make signoff`` of the RTL of afcaec1 started
from a clean clone of commit 7702071 at 8 threads.

The partition of afcaec1 placed with setup -8.5 ps at SS (ideal clocks, against +7.9 ps on
abe7b37), took 1,684 hold buffers in its clock tree and routed globally with no overflow after
14 extra iterations (3 min 56 s, 743,364 um). Its repair there met the stage's 25 ps setup
margin (worst slack +24.9 ps) with 139 slew buffers on 57 nets and 378 hold buffers.
Detailed routing of that partition ended with no violations in 1 h 49 min (33,037 violations
after the first iteration, 6,429, 5,434 and 250 after the next three, then 21, 9, 9, 23 and 0).
Its ECO stage read setup WNS -21.2 ps at SS on the extracted wires (TNS -182.8 ps, 34 slew
violations), and its repair came to +23.5 ps before routing (127 buffers, 572 cells resized, 415
of them to another Vt, 71 hold buffers), with nine clock gates cloned. Routed again along the kept guides, it read setup +9.1 ps at SS
and hold +4.6 ps at FF on the extracted wires, with no slew violation and one router violation,
an M2 spacing between net ``_025562_`` and an obstruction edge at x = 77.747 um. The three
closing rounds each routed that net again (about an hour each, ending on one violation after
some thirty iterations) and left it for sign-off. The final stage and the partition's views
were written at 14:14, and the partition's sign-off and the top's flow had just started when
this record was written.

An early top on this partition's clock-tree views (six threads, commit a180e32) crashed in its
clock step, at the first timing update after the gate stand-ins were removed::

   [INFO FLW-1026] 83 gates clocked through 1168 copies on the register tree.
   Signal 11 received
    2# sta::Search::seedInputDelayArrival(...)

The step read the SDC on the built tree while the stand-ins were still flops, so the register
nearest the mean clock arrival, from which each port budget counts, could be a stand-in. OpenSTA
crashes once the reference pin of an input delay is deleted. The step now reads the SDC after
the copies have taken their stand-ins' nets (commit eebb8cc), which also keeps the stand-ins out
of the mean. The same top then passed the step and routed globally with no overflow (682,518
um). The stage's report, with both corners in one session, read setup -32.3 ps (TNS -280.2 ps)
at the enable of a clock gate copy in the late merge, reached from ``late_ready`` through three
gates and an OR2x6 that drives twelve copies' enables. Timed one mode and corner a session, as
sign-off times it (``make timing-modes TIMING_STAGE=5_1_grt``), the same database reads:

========== ============= ===================== =====================
mode       corner        setup WNS (ps)        hold WNS (ps)
========== ============= ===================== =====================
func       slow          +8.8                  -52.3 (340 endpoints)
func       fast          +146.4                -60.4 (2,742)
shift      slow          +428.9                -11.4 (12)
shift      fast          +631.5                -45.2 (2,400)
========== ============= ===================== =====================

The early top repairs hold only on the routed partition's views, so the hold misses stand. The
clone of the release run took commit eebb8cc before its top started.

The release run's processes ended with the session that started them, at the top's detailed
route. By then the partition's sign-off run had finished (5,099 s at four jobs): every item
passed but routing, which read the one M2 spacing marker that the closing rounds had left, so
the partition was not signed off. The project's place-stage checks on its final database
(``make check-final``) failed on both SRAM channels, 92.7% and 94.7% against the 65% limit, and
read 94.4% utilization: they counted the 80,729 fill and decap cells. Without them (commit
ee89870) the same database reads 53.9% (9,839 of 18,270 um2), with channels of 54.1% and 54.7%,
and the checks pass; a channel limit of 50% fails them. Scan shift and the clock checks passed.

The marker lies where the net ``_025562_`` climbs the notch keep-out's west edge on the last M3
track beside it (x = 77.733 um): the M2 end of its M2-to-M3 via stands 13 nm from the keep-out's
M2, under the 18 nm spacing. The four M3 tracks further in are taken, along most of the notch's
height, by other nets climbing the same edge, which is why three closing rounds routed the net
back onto the same track. ``make route-mend`` (flow/lib/route_mend.tcl) blocks the via layers
above and below the marker's layer in a strip along the edge and routes the marker's net again:

- With a 54 nm strip and the net routed alone, the router kept the net on its track with its
  vias in the strip, and the strip touched three other nets' vias one track further in (11
  violations after the first iteration, 3 after the sixth). The run was stopped.
- With the strip as wide as the marker plus the spacing (31 nm, covering only the last track's
  cuts) and the wires of the 41 signal nets on M1 to M3 within 0.2 um of it and 10 um of the
  marker routed again with the net (commit f2e9ddb), detailed routing ended with no violation
  after 22 iterations (195 after the first, 13, 6, then 2 until the twenty-second; 46 min 43 s,
  25.2 GB peak at eight threads). The extracted wires then read setup +9.1 ps at SS and hold
  +4.5 ps at FF, with no slew violation. The strips were then taken out of the database.

The release clone was brought to commit f2e9ddb for the mend, then ran the fill, final and GDS
steps by hand (``make orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc orfs-do-finish
orfs-do-gds``), which the ECO stage's recipe now runs after the mend. The top's flow was restarted
on its own from its global route (``make final BLOCK=ctr_top PARTITION_STAGE=6_final`` at eight
threads), on the views written before the mend.

The mend moved wires beside the partition's clock root, which runs along the notch edge on M4:
the root's extracted capacitance rose from 18.5 to 20.0 fF, and the views written after the mend
give the clock pin 22.7 fF (21.3 before) and a mean register arrival 2.0 ps later at SS (259.1
ps), 1.7 ps at TT and 1.5 ps at FF (176.8 ps). The new LEF is the same, so it kept its date, and
the top's abstract, which is copied again only when the LEF changes, kept the old timing views.
The top's ECO stage had repaired on them by then. The new Liberty views and mean arrivals were
copied into the top's abstract by hand before its closing rounds and final stage, which read
them; its tree was built and its repair made against arrivals up to 2 ps earlier.

The partition's steps of ``make signoff`` then ran again on the mended partition, with the final
and views steps up to date but for the views written again: the SDC freeze, the flow step,
``signoff run signoff/ctr_partition.toml --record -j 4`` (4,913 s), scan shift, the clock checks
and the place-stage checks of the final database::

   PASS  routing      6 of 6 items passed, 3803 s
   PASS  drc          3 of 3 items passed, 4658 s
   PASS  mutants      2 of 2 items passed, 4913 s
   figures: ... cell_area_um2=9756.9 wire_length_um=6.1586e+05 power_mw=37.658 period_ns=1
            setup_slack_ns=0.009118 hold_slack_ns=0.005373 timed_endpoints=49338 ...
   SIGNOFF PASS ctr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is met by 9.1 ps at SS (``u_leaf_0.head_column[14]`` to ``u_leaf_0.head[31]``) and hold by
5.4 ps at FF (a scan path within leaf 3), 22.0 ps at SS; static IR drop is 0.77% on VDD and
0.64% on VSS, and the clock slew at most 46.0 ps. The lock item is not applicable in the release
clone, which has no copy of the limits beside it; ``signoff run --only lock`` passed at both
levels in the working checkout. Scan shift passed on all eight chains (at most 1,467 flops). The
routed partition has 2,133 hold buffers (1,684 after its clock tree, of which 1,500 lie between
an input port and a register's D), 3.3% of its 65,083 cells without taps and fill
(``make hold-buffers``). The clock checks passed (clock slew at most 107.4 ps against 320 ps at
TT in shift mode, mean register arrival 224.8 ps), and so did the place-stage checks of the
final database: 65,083 cells, 11.0% of them SLVT, 53.9% of the free area, channels of 54.1% and
54.7%.

The top's ECO stage was killed at 21:19 in its detailed route, 52 minutes in, by the kernel's
out-of-memory killer (17.3 GB resident), while CI (started at 21:08) and the partition's
sign-off run shared the machine's 47 GB. The step that follows the top's flow in
``make signoff``, started by a waiter once the flow had ended, ran the top's ``make final``
again, which began the ECO stage anew from the routed database.

The restarted ECO stage of the top repaired on the old abstract views and routed every net again
along the kept guides. On its extracted wires it then read setup +17.9 ps and hold +4.0 ps at SS,
hold +4.6 ps at FF, no router violation and two slew violations. The first closing round left one
slew violation (hold +4.1 ps). The second round was routing when this record was written. The
top's final database, its sign-off, flat timing and the four-state reset step have not been run
on this layout.

Release run on a new machine
----------------------------

The build folder of the runs above was lost with the machine that held it. ``make signoff`` was
started again from a clean clone of commit 23fb87b, brought to 97b657f (the top's views step)
before its top steps began. Its partition steps repeat the earlier release run figure for figure,
at the same eight threads:

.. list-table::
   :header-rows: 1

   * - step (start)
     - reading
   * - clock tree (07:55)
     - 1,684 hold buffers
   * - detailed route (08:24 to 09:05)
     - 0 violations
   * - ECO repair and every net routed again (09:05 to 10:12)
     - before routing +23.5 ps setup, +10.0 ps hold (fast); routed +9.1 ps setup, +4.6 ps hold
       (fast), 0 slew violations, one router violation
   * - three closing rounds (10:12 to 11:45)
     - each left the same M2 spacing marker at the notch keep-out, setup +9.1 ps, hold +4.6 ps
   * - route mend, fill, GDS, views (to 11:52)
     - 0 router violations; mean register arrival 259.1 ps (SS), 207.2 ps (TT), 176.8 ps (FF)

``signoff run signoff/ctr_partition.toml --record -j 4`` on that partition::

   figures: ... cell_area_um2=9756.9 wire_length_um=6.1586e+05 power_mw=37.658 period_ns=1
            setup_slack_ns=0.009118 hold_slack_ns=0.005373 timed_endpoints=49338 ...
   SIGNOFF PASS ctr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone stood beside the project's copy of the limits, so the lock item ran in it and passed.
The figures written to ``runs/signoff.csv`` are the same as the earlier run's. Scan shift (eight
chains, at most 1,467 flops), the clock checks and the place-stage checks of the final database
passed (65,083 cells, 11.0% SLVT, 53.9% of the free area, channels of 54.1% and 54.7%), and
``make hold-buffers`` on the final database counts 2,133 hold buffers, as before.

The top's flow began on the partition's final views at 11:53, through the Makefile's abstract
rule. Its clock tree took 6,287 hold buffers and global route 276. The routed top read setup
+10.7 ps, hold -4.0 ps (fast) and two slew violations after its ECO stage (13:56). The first
closing round left setup +10.7 ps, hold +0.1 ps (slow) and +5.4 ps (fast), and one slew
violation. The second round was routing at 14:30, when this record was written, and it ends with
the session. The top's final database, its sign-off, flat timing and the four-state reset step
have not run on this layout.

The three closing rounds of the partition each routed the one marked net again into the same
marker (via counts of 873,201 and 873,179 after rounds one and two, against 873,087 before), and
took about 90 minutes that the route mend then made good in minutes. The rounds are not
idempotent, so stopping them early would change the signed-off layout, and the rounds were left
as they are.
