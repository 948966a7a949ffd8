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
