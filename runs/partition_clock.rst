Partition clock structure
=========================

Every register of the partition is now clocked by a leaf driver of its own cluster, which is a
copy of its clock gate or, for the ungated registers, a buffer. Gated and ungated registers
therefore sit the same number of stages from the root, and the tree builder balances all of them
in one tree. The runs below use the outline of 233.28 x 138.24 um (wall at x = 101.088 um) and
the partition SDC of commit ab34d4e, in which ``scan_enable`` is timed in one cycle. The run in
``build/h_pclk`` starts from the stock run's placement, and the others from a placement with the
new scan order.

Cause
-----

The tree builder treats a clock gate's clock pin as a macro sink. The stock run
(``build/ctr_partition``) therefore built a tree for the 53 gates and another for the 6,205
ungated registers, balanced the two by delay buffers ahead of the register tree, and then gave
each gated net a tree of its own::

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0011]  Clock net "clk" for macros has 53 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6205 sinks.
   [INFO RSZ-0046] Found 6435 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10562 hold buffers.

On that tree the mean arrival of the gates' groups ran from 290.4 to 337.9 ps at SS, and the
ungated registers were clocked between 307.3 and 346.6 ps. A shift hop from one group into
another thus met up to 48 ps of skew, on top of the derate of a clock path that parts near the
root. Before repair, 6,448 endpoints had less than the 10 ps hold margin, 4,739 of them scan
inputs, and 4,593 of those had a gated register at one end or both. ``-balance_levels`` is obsolete in this OpenROAD, so it
changed nothing.

Clock structure
---------------

The scan stitch at global placement cuts the scan flops of each clock gate, and the ungated
ones, into clusters of at most 24 flops by halving along the longer side, orders the clusters
along the snake of 8.64 um bands, and records each flop's cluster as the instance property
``clock_leaf``. Before the tree is built, every cluster gets a leaf driver at its centre:

.. list-table::
   :header-rows: 1

   * - cluster
     - leaf driver
     - count
   * - registers of one clock gate
     - copy of the gate (ICGx5_ASAP7_75t_L), ENA and SE shared with the synthesized gate
     - 255, the 53 synthesized gates among them
   * - ungated registers
     - BUFx6f_ASAP7_75t_L
     - 259
   * - SRAM
     - none, the SRAM's clock pin itself
     - 4

The tree builder would put gate copies and SRAMs on a macro tree again, so each driver's clock
input is left open while the tree is built and a stand-in flop at its place takes its part. The
tree is then one register tree of 518 sinks, four or five stages deep, and each driver takes
its stand-in's net afterwards. The SRAMs thereby sit one stage ahead of the registers. Their
inputs need 50 ps of hold, which that stage covers, and their write paths had more than 150 ps
of setup slack. A scan hop joins two flops of one leaf except between clusters.

The buffer and gate sizes were chosen so that both kinds of leaf reach their registers at the
same time. BUFx4 was about 8 ps slower than ICGx4 on a cluster. BUFx6f beside ICGx4 put the
ungated registers about 10 ps ahead, and left 13 register clock pins with 61 to 64 ps of slew at
TT, over the sign-off bar of 60 ps. ICGx5 brings the worst slew at TT to 56.2 ps.

Results
-------

Skew is the spread of the late clock arrival over the 11,727 registers at SS, from
``make register-skew`` on each run's ``4_cts.odb`` (placement parasitics, clock nets as M5).
The worst group is the widest spread within one clock-gate group or among the ungated registers.
Hold buffers are the instances named ``hold*``, as a share of all instances of that database.
Setup WNS at the tree is timed on ``4_cts.odb`` with both corners; at global route it is the
flow's report in ``5_global_route.rpt``.

.. list-table::
   :header-rows: 1

   * - run (build)
     - skew (ps)
     - worst group (ps)
     - group means (ps)
     - insertion delay (ps)
     - hold buffers
     - setup WNS at tree (ps)
     - setup WNS at global route (ps)
   * - stock tree (``ctr_partition``)
     - 59.2
     - 39.4
     - 290.4 to 337.9
     - 287.5 to 346.6, mean 319.7
     - 10,562 (13.7%)
     - +0.1
     - -63.9
   * - leaf drivers, stock scan order (``h_pclk``)
     - 41.8
     - 36.6
     - 264.4 to 283.6
     - 259.1 to 300.9, mean 275.8
     - 3,791 (5.5%)
     - +1.2
     -
   * - leaf drivers and clustered scan order, BUFx4 and ICGx4 (``h_pclk_scan``)
     - 42.5
     - 35.6
     - 264.4 to 281.3
     - 257.2 to 299.8, mean 275.1
     - 1,594 (2.4%)
     - +1.2
     -
   * - the same with BUFx6f (``h_pclk_b``)
     - 44.0
     - 32.5
     - 261.7 to 282.3
     - 250.9 to 294.9, mean 267.2
     - 1,234 (1.9%)
     - +0.7
     - -7.3
   * - BUFx6f and ICGx5, as committed (``h_pclk_c``)
     - 40.7
     - 32.5
     - 261.7 to 280.0
     - 250.9 to 291.6, mean 266.4
     - 1,202 (1.8%)
     - -6.1
     - -10.9

On the committed structure the widest clock-gate group is ``u_leaf_0.u_r_gate`` with 20.2 ps
over its copies, against 14.5 ps for the widest group of the stock tree, and the ungated
registers spread over 32.5 ps. The SRAMs are clocked 13.8 to 25.1 ps ahead of the registers'
mean. Before repair the tree left 697 hold misses. ``make clock-checks`` passes at every corner
and in both modes on this database, with at most 56.2 ps of clock slew at TT and the port
registers within 16.5 ps of the mean arrival (``scan_enable`` aside). Of the 11,719 hops between
two scan flops, 11,206 stay on one leaf and 513 pass between clusters, against 2,994 on one
leaf in the stock run. ``make scan-shift`` on the same database traced all 11,727 scan flops on
the eight chains and shifted each chain through. ``make check-skew-case`` puts four buffers ahead of one gate copy, and the skew check
then fails at 133.8 ps (on the database of ``h_pclk_scan``).

Global route of the committed structure (``make orfs-do-5_1_grt``, with the routing section of
the working tree, which asks for 60 congestion iterations) ended without overflow and with
768,974 um of wire, against 792,407 um in the stock run. Its repair met setup and then added
511 hold buffers, almost all on the feed inputs, which brings the database to 1,713 hold buffers
of 66,604 instances (2.6%). The stock run's global route had added 353. The flow's report then
read::

   tns max -54.84
   wns max -10.91
   Startpoint: u_leaf_0.late_valid_q$_SDFF_PN0_
   Endpoint: u_late.lat_data[45]$_DFF_P_

and its worst hold path, from ``feed_a_data[149]`` at the fast corner, had 9.7 ps of slack. The
worst setup path is the one across the wall that limited the stock run (-63.9 ps on
``u_leaf_1.late_valid_q`` to ``u_late.lat_data[29]``, with hold at -10.6 ps). On global-route
parasitics its launching register is clocked at 360.4 ps and its capturing one at 310.6 ps, so
the tree's skew there is larger than the 40.7 ps that placement parasitics give over the whole
block.

What remains and what was not run
---------------------------------

Nearly all of the remaining hold buffers sit on input-port paths, which are short against the
partition's minimum input delay of 10 ps. That delay counts from the registers' mean arrival,
and the 5% derate on the whole insertion delay alone costs about 20 ps at FF, so every register
that samples a port needs two or three buffers, however the tree is balanced. The stock tree left
about 690 such endpoints too. The scan inputs took 27 buffers. The aim of 1% of the cells is
therefore not met. It would need the registers that sample ports clocked early, within
sign-off's 30 ps window around the mean, where they now stay within 16.5 ps.

Counted later by chain ends (``make hold-buffers BLOCK=ctr_partition``, which follows each hold
buffer through buffers and inverters to the port, register or gate at either end), the tree step
of the partition built from a clean clone of commit b24fe46 gives:

.. list-table::
   :header-rows: 1

   * - source to sinks
     - hold buffers
   * - input port to register D
     - 1,196
   * - input port to other sinks (logic, scan inputs)
     - 13
   * - register to register D
     - 51
   * - register to register SI
     - 59
   * - register to SRAM
     - 21
   * - all (of 66,170 cells)
     - 1,340 (2.03%)

The worst setup paths at the tree start at ``scan_enable``, which this SDC times in one cycle,
and end on scan and clock-gate enables. Sign-off holds ``scan_enable`` constant. At the tree of
the committed run they missed by 6.1 ps on 255 flops after the hold repair, and every other path
met with 0.7 ps to spare. In the BUFx6f run such a path was also the worst at global route
(-7.3 ps), and the worst between registers there had -2.4 ps.

Not run on this structure: detailed routing, extraction, sign-off, and the clock checks and
scan-shift simulation on a routed database.

Wide clusters on the 216.0 um outline
-------------------------------------

On the outline of 216.0 x 138.24 um with the frozen RTL (``build/ctr_partition``, commit
bdc86ea), the same structure gave 60.4 ps of skew. The latest registers were those of
``u_leaf_0.u_late_gate``, whose 128 flops (``late_record_q``) the new late path spreads over the
west channel and the corridor under the wall. Cut by count alone, one of its six clusters held
22 flops over 48.3 x 34.0 um (x 65.6 to 113.9, y 43.9 to 77.9 um) on 21.8 fF of estimated wire,
against 5.3 to 14.7 fF for the other five copies. Its copy ``u_leaf_0.u_late_gate.u_cell_1``
stood at the cluster's centre (84.0, 51.6 um) and took its clock from ``clkbuf_leaf_49_clk`` in
the corridor at 241.5 ps, about 20 ps after the copies in the east channel. The copy then needed
60.9 ps to its output, against 44 to 51 ps for the others, and its registers were clocked at
303.8 to 312.4 ps. The stand-in that the tree builder balances is a single flop, so the builder
sees neither the copy's load nor its wire.

Over the whole tree the leaf delay (from a driver's clock input to its last register) follows
the cluster's span. For the gate copies it averaged 45.9 ps at a half perimeter of 10 to 20 um,
51.6 ps at 30 to 40 um, 54.7 ps at 40 to 60 um and 65.3 ps above. The tree itself reached the
drivers' inputs between 216.7 and 244.8 ps.

Fix
~~~

The tree step now halves every cluster whose registers span more than ``CLOCK_LEAF_SPAN`` (40 um
of half perimeter) along its longer side, and each part gets a driver of its own. The scan order
stays as the stitch made it, so a few more shift hops pass between two copies of one gate.
Halved down to any size, parts of 3 to 6 flops were clocked early (``clock_leaf_buffer_198_2``,
3 flops, at 240.6 ps), and the skew only fell to 54.6 ps. Parts under half of
``CLOCK_LEAF_SIZE`` are therefore not cut again. After the tree, every leaf whose first register
is clocked more than ``CLOCK_LEAF_LEAD`` (15 ps) ahead of the registers' mean gets a BUFx2 ahead
of its driver, in two rounds. The buffer adds about 20 ps at SS.

In its first form that step also delayed four leaves of ``u_level1_1``'s head registers
(``clock_leaf_buffer_142`` to ``145``), which the tree clocks early at the end of a short branch
in the far channel. Those registers launch the level-1 loop, so an early leaf now keeps its clock
when its registers launch a path with less than ``CLOCK_LEAF_SLACK`` (30 ps) of setup slack at
that point, before repair. Two of the four then keep their clock, and the other two launched no
path under 30 ps. On the committed form ``make register-skew`` passes::

   worst group spread slow: 33.5 ps in ungated
   hold buffers: 1350 of 65951 cells (2.05%)
   register skew slow: 11788 registers, 271 clock gates in 53 groups, insertion delay 253.3 to 299.2 ps (mean 272.2), skew 45.9 ps
   REGISTER_SKEW PASS slow

The late gate's spread fell from 46.3 to 19.8 ps, and its widest part now spans 32.0 x 16.2 um.
The latest registers are now those of ``u_leaf_0.u_head_queue`` at the west edge (up to
299.2 ps). Their clusters span less than 40 um, but their branch of the tree arrives at 244 ps.
The earliest are the far node's head registers that keep their early clock (253.3 ps).

Level-1 loop
~~~~~~~~~~~~

At global route of ``build/ctr_partition`` the loop's worst path (-18.4 ps) is launched by
``clock_leaf_buffer_155`` at 268.9 ps (late) and captured by ``clock_leaf_buffer_207`` at
243.2 ps (early), which is about 268.8 ps late. The 25.7 ps are thus the derate of 5% on each
side's own part of the tree. On the tree's placement parasitics the same leaves clock their
registers at 256.0 to 256.8 and 272.1 to 272.9 ps (late), so the capture was 16 ps later there.
Global route takes that margin away, since the launch leaf in the far channel comes out 12.5 ps
slower on global-route parasitics than on the M5 estimate of the clock wires, and the capture
leaf 3.7 ps faster.

Holding back the 18 leaves that clock ``u_level1_0``'s head registers by one BUFx2 each was tried
on the tree of ``v2`` below. Those leaves also clock tail records, time limits and head-queue
registers, and every register on them launched paths with at least 67 ps of setup slack at the
tree. The head registers then moved from 265.2 to 275.3 ps to 285.1 to 296.7 ps. The worst path
into them rose from +1.6 to +9.9 ps and the worst path out of them fell from 67.6 to 47.0 ps,
with the skew at 41.5 ps. Global route of that tree (``make orfs-do-5_1_grt``) cleared its
overflow only after 37 extra iterations (24 in ``build/ctr_partition``), all of it in and beside
the corridor (x = 89 to 111 um, y = 43 to 64 um). Its repair began from 754 violating endpoints
(729 before), spent most of its moves on ``u_level2.head_record`` and
``leaf_3.u_leaf_3.time_limit``, and met its own estimate (+0.1 ps) with 82 buffers, 398 resized
cells and 292 hold buffers (69, 293 and 152 before). The incremental route after it then stopped
with GRT-0116, so that run has no timing at global route, and the held leaves are not part of
the flow.

Results
~~~~~~~

All runs are in ``build/h_skew2`` and start from the placement of ``build/ctr_partition``. Each
tree is saved in its own folder there (``v1`` to ``v4``). Skew and hold buffers are from
``make register-skew``, setup WNS is the tree step's last repair line, and the level-1 column is
the worst setup slack into ``u_level1_0``'s head registers on the tree's placement parasitics at
SS.

.. list-table::
   :header-rows: 1

   * - run
     - skew (ps)
     - worst group (ps)
     - insertion delay (ps)
     - gate copies, leaf buffers, delay buffers
     - hold buffers
     - setup WNS at tree (ps)
     - level-1 at tree (ps)
   * - cut by count (``build/ctr_partition``)
     - 60.4
     - 46.3
     - 252.0 to 312.4, mean 270.8
     - 255, 262, 0
     - 1,233 (1.87%)
     - +0.1
     - +3.9
   * - span of 40 um, parts of any size (``v1``)
     - 54.6
     - 48.8
     - 240.6 to 295.3, mean 271.6
     - 280, 272, 0
     - 1,336 (2.03%)
     - +1.3
     -
   * - no cut under 12 flops, early leaves held back (``v2``)
     - 41.9
     - 32.4
     - 257.3 to 299.2, mean 272.3
     - 271, 268, 12
     - 1,336 (2.03%)
     - +1.3
     - +1.6
   * - ``v2`` with the west node's head leaves held back (``v3``)
     - 41.5
     - 39.9
     - 257.7 to 299.2, mean 273.5
     - 271, 268, 42
     - 1,374 (2.08%)
     - +1.7
     - +9.9
   * - ``v2`` with early leaves kept for setup, as committed (``v4``)
     - 45.9
     - 33.5
     - 253.3 to 299.2, mean 272.2
     - 271, 268, 9
     - 1,350 (2.05%)
     - +1.3
     - +3.4

``make clock-checks`` passes on ``v2`` and ``v4`` at every corner and in both modes, with at most
56.6 ps of clock slew at TT.

Global route of ``v4`` (``make orfs-do-5_1_grt``, four threads) cleared its overflow after 27
extra iterations (24 before) with 772,511 um of wire (771,776 before). Its repair added 75
buffers and 236 hold buffers (69 and 152 before), and the flow's report then read::

   tns max -6.69
   wns max -2.19
   Startpoint: u_level1_1.head_record[98]$_SDFFE_PN0P_
   Endpoint: u_level1_0.head_record[38]$_SDFFE_PN0P_

The worst path is still the level-1 loop, with its launch at 276.4 ps (late) and its capture at
255.9 ps (early). Not run on these trees: detailed routing, extraction, sign-off and
``make scan-shift``.

Small wide clusters
-------------------

The routed partition of commit e524c21 failed sign-off's clock slew at the typical corner on five
pins (107.9 ps against 60 ps), all on ``clock_leaf_198``: six ungated registers of which
``u_leaf_0.rcv_ready_q`` stands 40 um from the rest, left whole because the split cut only
parts of 12 registers or more. The split now cuts any part of two or more registers wider than
``CLOCK_LEAF_SPAN``. On the same placement (four threads) the tree step made 280 gate copies
and 272 leaf buffers (271 and 268 before) and::

   register skew slow: 11788 registers, 280 clock gates in 53 groups, insertion delay 250.5 to 295.3 ps (mean 272.5), skew 44.8 ps
   hold buffers: 1364 of 66009 cells (2.07%)

against 45.9 ps and 1,350 buffers before. The slew after routing has not been measured.
