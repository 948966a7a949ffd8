Rebuild from the committed flow
===============================

The build folder of the earlier runs was lost with the machine that held it, so both levels were
built again from the committed flow: the partition with ``make final`` and ``make views``
(``BLOCK=ctr_partition``, eight threads), with its port budgets as rebudgeted
(``runs/rebudget_table.rst``) and its ECO hook's clock-gate clones in the same pass, and the top
started early on an abstract of that partition's global-route database.

Partition
---------

Each stage ran once, at commit 803ddde. The stages up to global routing repeat the final build
that the earlier machine had begun on the same commit: global routing ended at +23.3 ps of setup
slack after its repair (``FLW-0009``), as there.

.. list-table:: Partition stages (flow's own figures; the slow corner's setup)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 16 min
     - 11,788 scan flops stitched into 8 chains of at most 1,474
   * - clock tree
     - 5 min
     - 289 copies of 53 clock gates, 267 leaf buffers; registers' mean arrival 272.8 ps on
       estimated wires; 1,302 hold buffers
   * - global routing
     - 17 min
     - +23.3 ps after the stage's repair (67 buffers, 22 hold buffers)
   * - detailed routing
     - 84 min, 25.6 GB
     - 0 violations
   * - ECO, read on the routed block
     -
     - setup -27.3 ps (518 endpoints under the 40 ps margin, worst
       ``u_level1_1.head_record[95]``), hold +5.5 ps (fast), 25 slew violations
   * - ECO: repair and every wire routed again
     - about an hour
     - repaired to +40.0 ps before routing (75 buffers, 220 cells resized, 114 hold buffers, five
       clock gates cloned, 61 detoured buffers moved); routed with 0 violations: setup -13.8 ps
       (TNS -18.8 ps), hold +8.0 ps (fast), 6 slew violations
   * - fill, final report, GDS, views
     - 14 min
     - registers' mean clock arrival 234.7 ps slow, 185.2 ps typical, 156.5 ps fast

The final build thus does not meet setup on its own: the level-1 node loop (the setup misses of
design review section 4) lost 53.8 ps between the repair's estimate and the routed wires, more
than the stage's 40 ps margin, since every wire was routed again. The project's clock checks
(``make clock-checks BLOCK=ctr_partition``) read clock slew up to 59.5 ps at the typical corner
(``clkbuf_leaf_53_clk/A``), under sign-off's 60 ps.

Second ECO rounds
~~~~~~~~~~~~~~~~~

As in ``runs/eco_second_round.rst``, a copy of the build took the routed database as its detailed
route and the router's last report as its violations, and went through the ECO stage again with
only touched nets routed again. The first copy (``build/ctr_partition_r2``) ran with
``ECO_ROUTE_ALL=0 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5``::

   [INFO FLW-0985] routed, slow: setup WNS -13.8 ps, hold WNS 9.1 ps
   [INFO FLW-1051] 2 clock gates cloned: u_leaf_2.u_key_gate.u_cell_1 (66.9 ps, 12 of 24 registers),
   leaf_3.u_leaf_3.u_late_gate.u_cell (65.9 ps, 11 of 22 registers).
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 24.0 ps, hold WNS 9.1 ps
   [INFO FLW-0987] Routing 50 nets again, 0 of them for the detailed router's violations.
   [INFO FLW-0993] 96 nets to route.

The router read 2,306 violations after its first pass, 835 after the next, and then stayed at 736
from its fifth iteration to its last (360 shorts and 275 end-of-line keep-outs, most on M2 to M4
between y 40 and 60 um, in the level-1 nodes' rows). The stage's report then read setup -11.7 ps
and hold -5.6 ps at the fast corner.

The second copy (``build/ctr_partition_r3``) kept every cell's footprint where it could: no
clock-gate clones (``ECO_CLOCK_TCL`` empty), no slew repair (``ECO_REPAIR_DESIGN=0``), a setup
repair limited to cells of the same footprint without buffering
(``ECO_SETUP_ARGS=-match_cell_footprint -skip_buffering -skip_buffer_removal``), margins 5 and 0::

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
   [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 7.8 ps, hold WNS 9.1 ps
   [INFO FLW-0987] Routing 5 nets again, 0 of them for the detailed router's violations.
   [INFO FLW-0993] 16 nets to route.

Two of the seven cells were sized up and moved their neighbours, so 16 nets were routed again.
The router read 564, 134, 130 and then 104 violations to its 64th iteration (49 shorts, 40
end-of-line keep-outs, most on ``net8536`` and ``net10062`` around x 115 to 136 um, y 48 to 51
um). The third round on the earlier machine (``runs/eco_second_round.rst``), 136 nets, had
converged to 0 in seven iterations. With its 104 violations the stage read setup +2.5 ps (slow)
and hold +8.0 ps (fast); here both rounds stop in the same rows, where the nets routed
again find no room among the kept wires. Neither copy was signed off.

Sign-off of the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ctr_partition.toml -j 10 --out build/signoff_part_r1`` (without
``--record``, so ``runs/signoff.csv`` keeps the earlier machine's record) on the first round's
database and views read::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst wire14282/A 0.4396 ns (at most 0.32), wire14367/A 0.4234 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.013834 ns (at least 0), u_leaf_2.u_head_queue.offer_time_q[0]$_SDFFE_PN0P_/QN to
         u_level1_1.head_record[95]$_SDFFE_PN0P_/D; 3 of 24422 endpoints miss, by 0.01882 ns in all
   FAIL  clocks       10 of 11 items passed
         fail pending/slew/*/TT: nothing fails under the pending row ctr_partition:clocks:slew/*/TT: remove the row

Sign-off's setup figure equals the flow's. Clock slew at the typical corner now passes: the five
clock-gate clones of the ECO stage hold every clock pin within 60 ps, so its pending row is
removed. The six data pins over the slew limit are those that the ECO stage's own repair read and
did not mend. Placement, structure, grid, crossings, design, equivalence, parasitics, corners,
LVS, macros, coverage, exceptions, constraints, SDC, RTL, bench, power, gate-level simulation,
routing, IR drop, DRC (on 62 of 308 windows) and mutants passed. Hold read +6.8 ps and power
37.4 mW. The verdict::

   SIGNOFF FAIL ctr_partition (not signed off): 25 passed; failed: slack, clocks, electrical, record; ...
         fail setup_slack_ns: -0.013834, recorded as 0.010005 (within 0.02)

The record item compares the run with ``runs/signoff.csv``, which still holds the second ECO
round's +10.0 ps.

Top, started early
------------------

So that the top need not wait some three hours for the routed partition, it was started on an
abstract of the partition's global-route database (``make grt BLOCK=ctr_top
PARTITION_STAGE=5_1_grt``), as the flow allows. That abstract gives the partition's registers
about 40 ps more clock latency than the routed views (``FLW-1012``: 277.0, 219.8 and 187.2 ps
against 234.7, 185.2 and 156.5 ps), and the tree step's hold repair against it found 4,029
endpoints, nearly all feed inputs into the partitions, and stopped::

   [INFO RSZ-0032] Inserted 9521 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With an early abstract the top's flow now repairs only setup before the ECO stage
(``TOP_HOLD_REPAIR``, set from ``PARTITION_STAGE``), and hold waits for the final views. Run
again from the tree step (11 minutes), the hub's tree was held back by six BUFx4 to the early
abstract's mean; global routing (9 minutes) ended at +7.0 ps of setup and -110.1 ps of hold, and
detailed routing at four threads beside the partition's routes took 105 minutes (16.5 GB) and
left one violation.

The ECO stage then ran on the routed top with the partition's final views (of the first ECO
round above) copied over the early abstract's Liberty and mean-arrival files::

   [INFO FLW-1053] Partitions' registers -69.4 ps slow, -23.5 ps fast from the hub's on the routed tree, with 6 stages in the hub's chain.
   [INFO FLW-1054] Hub's chain: 3 stages taken out, 0 added; partitions' registers about +6.2 ps from the hub's at the slow corner.
   [INFO FLW-1037] 6 port leaves given 6 BUFx4 and relieved of 0 on the routed tree, now -7.3 to +6.4 ps from the registers' mean of 473.3 ps.
   [INFO FLW-1057] Repair margins: data slew held to 256 ps, hold uncertainty 18 ps at 4 partition clock pins.
   [INFO RSZ-0038] Inserted 309 buffers in 141 nets.
   [INFO RSZ-0032] Inserted 7974 hold buffers.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 25.9 ps, hold WNS 3.7 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS 174.0 ps, hold WNS 3.0 ps
   [INFO FLW-0989] repaired, before routing: setup TNS 0.0 ps, 20 slew violations
   [INFO FLW-0993] 55136 nets to route.

The margins are those of the top's ECO hook: data slew held to 256 ps, since sign-off's
extraction had read nine long nets at up to 427.6 ps where the stage read them within 320 ps, and
18 ps of hold uncertainty at the partitions' clock pins, for the 14.0 ps by which flat timing had
read hold into the partitions worse than the partition's fast view. The 7,974 hold buffers are
twice the 3,744 of the frozen RTL's first top, since no hold was repaired before this stage; 20
nets stay over the 256 ps that the repair aimed at. Every wire was being routed again at four
threads when this record was written; that route was stopped unfinished, so the top has no
routed database of this build, and neither sign-off nor flat timing ran on it.
