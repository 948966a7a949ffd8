ECO estimates and long-net splits
================================

The rebuilt partition's ECO stage (``runs/rebuild.rst``) repaired the routed block to +40.0 ps of
setup on its own estimates, routed every wire again and came out at -13.8 ps, with six data pins
over the slew limit. This record covers the causes of both and the ECO stage of commit 94f461d,
run again on the same routed database (``make final BLOCK=ctr_partition NUM_CORES=8``).

Causes
------

The worst path after the reroute runs from ``u_leaf_2.u_head_queue.offer_time_q[0]`` to
``u_level1_1.head_record[95]``. Its launch clock arrives 88 ps after its capture clock, and the
level-1 node's select is driven by a BUFx6f with 49 loads (45.3 fF), whose far loads see about
120 ps of wire delay. Sign-off read::

   49   45.2657    0.0711    0.0319    0.9254 v place8537/Y (BUFx6f_ASAP7_75t_L)
    2    3.0819    0.0311    0.1513    1.0767 v _077453_/Y (AO21x2_ASAP7_75t_SL)
                                        -0.0138   slack (VIOLATED)

A net that the repair changes is timed on placement estimates until it is routed, at the
platform's 32.3 ohm/um and 0.173 fF/um for the length of its Steiner tree. On the level-1 loop
those estimates read 53.8 ps better than the extracted wires of the same nets.

The six slew pins lie on four nets that cross the SRAM wall, which sign-off's extraction read at
three to four times the distance between their pins:

.. list-table:: Slew pins of the rebuilt partition (sign-off, func, SS)
   :header-rows: 1

   * - net
     - driver
     - slew (ps)
     - between pins (um)
     - routed (um)
   * - ``_006105_``
     - ``late_record_q[106]`` (SDFHx1)
     - 439.6 (at ``wire14282/A``)
     - 43
     - 198
   * - ``net14367``
     - ``wire14368`` (BUFx4f)
     - 423.4
     - 59
     - 228
   * - ``net8971``
     - ``place8972`` (BUFx2)
     - 400.7
     - 70
     - 252
   * - ``net11374``
     - ``place11375`` (BUFx2)
     - 330.7
     - 47
     - 160

``repair_design`` buffers a net by its Steiner tree, which reads such a net within the limit, so
it found the six pins and mended none of them (one buffer in six nets).

Global-route estimates (not landed)
-----------------------------------

The first attempt timed changed nets on their incremental global routes instead of their
placement. The repair stopped twice. After the detour buffers were moved outside the resizer::

   [ERROR EST-0104] inconsistent parasitics state

and, once the parasitics were read again after the moves::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_093513_/Y' and net '_046520_'
   at grid (147345, 82935): found route to 2 pins, expected 3

The cell ``_093517_`` on that net stands outside the net's guides in the routed database.
Connecting one pin of each of the 14,324 nets with a pin outside its guides again, so that the
incremental router would route them afresh, left the same error, and the attempt was dropped.

Scaled estimates and splits
---------------------------

The stage now raises the estimated wires' resistance and capacitance by a quarter each
(``ECO_WIRE_SCALE = 1.25``, a wire delay 1.56 times the platform's, for the global route's 30 to
38% shortfall against extraction in ``runs/partition_route.rst``) and the setup margin from 40 to
50 ps. Nets whose routed wires hold a pin over the slew limit after ``repair_design`` get a BUFx6f
halfway between the driver and their loads more than 10 um away (``ECO_SPLIT_CELL``)::

   [INFO FLW-1067] Estimated signal wires at 0.04039 kohm/um and 0.2167 fF/um.
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
   [INFO FLW-1063] 3 nets over the slew limit split.
   [INFO RSZ-0045] Inserted 212 buffers, 6 to split loads.
   [INFO RSZ-0051] Resized 817 instances: 206 up, 0 up match, 0 down, 611 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 112 hold buffers.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 29.6 ps, hold WNS 10.1 ps
   [INFO FLW-0987] Routing 64904 nets again, 0 of them for the detailed router's violations.

The run's log names each split buffer ``eco_split_1``, as the script then passed a full name where
``insert_buffer`` takes a prefix; the buffers are ``eco_split_114558`` to ``_114560``, and the
committed script logs the cell instead. Legalization moved them to the SRAM wall's edges (94.2,
51.8 um below it, 114.0, 70.7 um east of it). The detailed router read 35,558 violations after its
first iteration, 12 to 20 in its stubborn-tile iterations and 0 after the 43rd (77 minutes at
eight threads, 25.3 GB).

.. list-table:: Partition ECO stage on the rebuild's routed database
   :header-rows: 1

   * -
     - rebuild (``runs/rebuild.rst``)
     - scaled estimates and splits
   * - estimated signal wire
     - 32.3 ohm/um, 0.173 fF/um
     - 40.4 ohm/um, 0.217 fF/um
   * - setup margin
     - 40 ps
     - 50 ps
   * - repair
     - 75 buffers, 220 cells resized, 114 hold buffers
     - 212 buffers, 817 cells resized, 112 hold buffers, 3 splits
   * - setup before routing (stage)
     - +40.0 ps
     - +29.6 ps
   * - setup routed (stage)
     - -13.8 ps
     - +27.0 ps
   * - router violations
     - 0
     - 0
   * - sign-off setup, func SS
     - -13.8 ps (3 endpoints)
     - +27.0 ps
   * - sign-off hold, FF
     - +6.8 ps
     - +6.5 ps
   * - sign-off slew pins over 320 ps (SS)
     - 6 (worst 439.6 ps)
     - 1 (``_060321_/A1``, 328.7 ps)

The routed wires lost only 2.6 ps against the scaled estimates. Views were written again
(``make views``), with the registers' mean clock arrival at 234.8, 185.4 and 156.7 ps (slow,
typical, fast), within 0.2 ps of the rebuild's.

Sign-off
--------

``signoff run signoff/ctr_partition.toml --record -j 6`` on this database failed two groups::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _060321_/A1 0.3287 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/setup/*/SS: nothing fails under the pending row ctr_partition:slack:setup/*/SS: remove the row

The pin is on ``net11374`` (BUFx2 ``place11375``, 47 um from its load across the SRAM wall),
which the stage read within the limit after ``repair_design``, so no split reached it; the
stage's own reading after the route counts it as its one slew violation. Every other group passed, LVS, DRC, IR drop, power, gate-level
simulation and routing among them.

Further rounds
~~~~~~~~~~~~~~

A round on that routed database (``make eco-round BLOCK=ctr_partition NUM_CORES=8 ECO_ROUTE_ALL=0
ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_CLOCK_TCL= ECO_DETOUR=``) read the pin on its extracted
wires and split its net::

   [INFO FLW-0985] routed, slow: setup WNS 27.0 ps, hold WNS 11.8 ps
   [INFO FLW-0989] routed: setup TNS 0.0 ps, 1 slew violations
   [INFO FLW-1061] Net net11374: 1 of 1 loads driven from a new BUFx6f_ASAP7_75t_L at (95.3, 70.6) um.
   [INFO FLW-0987] Routing 3 nets again, 0 of them for the detailed router's violations.

The halfway point lies on an SRAM, and the legalizer put the buffer at its east edge (113.5, 69.7
um), beside the BUFx2, so that the BUFx6f drives the wire across the wall. An access-point retry
(``FLW-0995``, 36 nets round ``u_leaf_0.marker_key[11]``) routed more nets again, and the router
stopped at 12 violations, ten of them M6 shorts between the new net and ``_009900_`` at y 75.4 um
over the SRAMs. A second round with the repair off (``ECO_REPAIR=0 ECO_ROUTE_ALL=0``) routed those
7 nets again and reached 0 violations in its third iteration (16 minutes), with setup +27.1 ps,
hold +6.5 ps and no slew violation in the stage's reading.

The whole sign-off run on the result (``signoff run signoff/ctr_partition.toml --record -j 8``),
with the pending rows of setup and slew removed, read::

   figures: ... power_mw=37.434 period_ns=1 setup_slack_ns=0.027075 hold_slack_ns=0.006505 timed_endpoints=49520 ...
   SIGNOFF PASS ctr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run on it, started before the slew row was removed, failed that row as stale and
was stopped; its other finished groups had passed.

Top
---

The early-started top (``runs/rebuild.rst``) was routed again in full from its repaired ECO
database at four threads (87 minutes, 18.0 GB), beside the partition's ECO: 0 router violations,
with setup +4.6 ps and hold -0.8 ps (fast) in the stage's own reading, against the partition's
views of the rebuild. Sign-off's timing, electrical and clock groups on it with those views
(``--out build/signoff_top_t1``) read::

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.002444 ns (at least 0), recovery_valid to u_hub.u_recovery.u_held_gate.u_cell_copy_5/ENA; 6 of 21591 endpoints miss
         fail hold/func/FF: -0.000849 ns (at least 0), u_hub.u_time_base.staged[27]$_SDFFE_PN0P_/QN to u_hub.u_ring_launch.launch_data[28]$_DFFE_PP_/SI; 3 of 21589 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst wire12818/A 0.5238 ns (at most 0.32), wire12843/A 0.4779 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.050665 ns (at most 0.05), u_hub.u_recovery.held_data[26]$_DFF_P_/CLK at 0.5278, mean 0.4771; 1 of 286 port registers over

The four slew pins are the far ends of four BUFx16f at the top's south edge (about x 164, y 7
um), each driving one buffer in the hub (x 122 to 124, y 105 um), about 140 um away. The routes
run 180 to 240 um, mostly on M2 to M5 through the spine rather than over the south-west partition
on M7.

A further ECO round (``make eco-round BLOCK=ctr_top PARTITION_STAGE=5_1_grt NUM_CORES=8
ECO_ROUTE_ALL=0 ECO_HOLD_MARGIN=5``) then ran on the routed top with the partition's views of the
ECO above, with the long-net splits of commit 94f461d::

   [INFO FLW-0985] routed, slow: setup WNS -2.9 ps, hold WNS 12.6 ps
   [INFO FLW-0985] routed, fast: setup WNS 139.2 ps, hold WNS -0.8 ps
   [INFO FLW-1063] 8 nets over the slew limit split.
   [INFO RSZ-0032] Inserted 115 hold buffers.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 16.9 ps, hold WNS 12.6 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS 154.2 ps, hold WNS 5.0 ps
   [INFO FLW-0987] Routing 1919 nets again, 0 of them for the detailed router's violations.

The router reached 0 violations in its fifth iteration (31 minutes), and the stage read setup
+22.2 ps, hold +2.0 ps (fast) and 5 slew violations. Sign-off's timing and electrical groups
(``--out build/signoff_top_t2``) now pass setup and hold in both modes (hold +2.3 ps at FF), so
the hold pending row is removed, and read 5 pins over the slew limit (worst 488.6 ps at the new
``eco_split20877/A``). The split buffers of the four BUFx16f nets were to stand halfway, at
about x 143, y 56 um, inside the south-west partition, and the legalizer put them beside their
loads in the hub (x 144, y 105 um), so the driver's half stayed as long as before, now routed on
M2 to M4 through the spine. The split does not serve a net whose halfway point lies on a hardened
block.

Once the partition had passed, the top's GDS was merged again with the partition's final layout
(``make orfs-do-gds BLOCK=ctr_top PARTITION_STAGE=5_1_grt``), and sign-off's levels check on it
(``--only levels --out build/signoff_top_lv``) passed its item and failed only the stale pending
row, which is removed. Its LVS, equivalence, structure and design checks then passed as well
(``--only lvs,equiv,structure,design --out build/signoff_top_t4``, LVS in 17 minutes); its DRC
and a whole run were not made.

Flat timing
-----------

``make -j1 flat-timing FLAT_BUILD=build/flat_timing_r9`` on the partition after its two further
rounds and the top after its ECO round (whose merged GDS holds the partition before those rounds;
the rounds changed no port path) read::

   func slow setup: WNS -2.9 ps, TNS -12.9 ps, 6 failing endpoints (extracted parasitics, propagated clocks)
   func slow hold: WNS 20.9 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   func fast hold: WNS -3.8 ps, TNS -76.5 ps, 44 failing endpoints (extracted parasitics, propagated clocks)
   shift slow hold: WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints (extracted parasitics, propagated clocks)
   shift fast hold: WNS -3.8 ps, TNS -38.5 ps, 23 failing endpoints (extracted parasitics, propagated clocks)

The setup misses run from ``recovery_valid`` into the hub's held-data clock gate, which the top's
own sign-off timing reads as met. The hold misses are the hub's paths into the partitions' inputs
(``time_now[6]`` of the north-west partition at -3.8 ps, ``rcv_*`` at -3.3 ps, ``ring_in_*`` at
-2.5 ps, ``lat_*`` at -2.0 ps), against -14.0 ps on the earlier pair of layouts
(``runs/eco_second_round.rst``). The top's ECO held 18 ps of hold uncertainty at the partitions'
clock pins for them, and flat timing still reads them up to 3.8 ps short. Neither has been
repaired.
