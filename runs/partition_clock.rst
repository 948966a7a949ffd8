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

The worst setup paths at the tree start at ``scan_enable``, which this SDC times in one cycle,
and end on scan and clock-gate enables. Sign-off holds ``scan_enable`` constant. At the tree of
the committed run they missed by 6.1 ps on 255 flops after the hold repair, and every other path
met with 0.7 ps to spare. In the BUFx6f run such a path was also the worst at global route
(-7.3 ps), and the worst between registers there had -2.4 ps.

Not run on this structure: detailed routing, extraction, sign-off, and the clock checks and
scan-shift simulation on a routed database.
