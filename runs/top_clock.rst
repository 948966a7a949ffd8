Top clock from the floorplan
============================

The top's clock now follows the floorplan. A trunk runs from the clock port at the spine's south
end up the spine to block centre, four equal flights run from there to the partitions' clock
pins, and the hub's tree, built by the tree builder, is held back until its registers meet the
partitions' registers. The partition's insertion delay is read from the abstract's Liberty
views in each run, so the balance follows the partition's own tree when that changes.

Structure
---------

The die is 476.928 x 293.76 um and block centre lies at (238.464, 146.88) um, on the spine. The
clock port is at x = 238.44 um on the south edge. The four clock pins lie at x = 94.92 and
382.008 um and y = 104.232 and 189.528 um, 143.544 um across and 42.648 um up or down from
block centre, so each flight is 186.19 um long.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - where
   * - port buffer
     - ``BUFx24`` (``clk_port_buffer[0]``)
     - 2 um above the clock port
   * - trunk
     - ``BUFx24`` at mid-spine and at block centre (``clk_trunk_buffer[0..1]``)
     - 72.3 um apart, up the spine
   * - flights
     - for each partition a ``BUFx12f`` at block centre and two repeaters
       (``u_partition_*_clock_buffer[0..2]``)
     - 62.06 um apart, up or down the spine to the pin's height and across the notch
   * - hub feed
     - ``BUFx12f`` beside the port buffer (``clk_hub_buffer[0]``) behind a chain of ``BUFx4``
       (``clk_hub_delay[*]``)
     - drives the tree builder's root buffers
   * - hub tree
     - the tree builder's, with the deep gated trees rebuilt (see below)
     - the notches and the spine

The hub's feed branches off at the port buffer rather than at block centre. The tree builder
rooted the hub's tree at the port, and its root buffers stand 2 and 125 um up the spine. Fed
from block centre, the wire to the far root moved from one branch to the other, the gated and
free branches came apart by about 40 ps, and hold repair inserted 6,742 buffers instead of
4,391 (an earlier pass of this run).

The flow (``flow/ctr_top/clock.tcl``, procedures in ``flow/lib/block_clock.tcl``) builds the
trunk and the flights after the tree builder has run, and then adds ``BUFx4`` at the head of the
hub's feed until the partitions' registers (clock pin plus the partition's insertion delay) meet
the hub's mean at the slow corner within half a stage. Where the partitions are the earlier side,
each flight is held back instead.

Clock gates clocked early
-------------------------

An enable is timed at the clock gate's own clock pin, and the input budget of ``out_ready`` counts
from the registers' mean arrival. The output's gate ``u_hub.u_output.u_head_gate`` clocks the
132 head registers, which stand 116 um along the spine between the port rows and block centre.
The tree builder gave them three levels of ``BUFx24`` behind the gate and clocked the gate 141 ps
ahead of them at the slow corner (``build/ctr_top_v3``), which the 5% derates widen to 221 ps at
global route. The enable path lost further time to its drive. The ``BUFx2`` at the port drove
27 fF of wire up the spine (154 ps slew), and the enable's last cell, an ``AO21x2``, drove 14 fF
to the gate at its registers' centre, so that the gate's setup took 84 ps.

The tree step now does the following for every gate whose tree the builder made deeper than two
buffers (five of the twelve input-queue gates and the output's gate):

- the gate is moved beside the cell that drives its enable,
- its tree is rebuilt as one ``BUFx24`` beside the gate and one ``BUFx24`` leaf for each group of
  at most 20 registers, the groups cut at the median across their longer side,
- leaves more than 12 ps ahead of the latest are held back by a ``BUFx4``,
- the gate's clock is held back by ``BUFx4`` until its registers meet the tree's mean.

The wire between the gate and its registers is then driven by a ``BUFx24`` and is paid for in the
gate's clock, while the enable's driver sees a short net. The buffer at each port whose paths
reach a gate's enable is set to ``BUFx12f`` (five ports, among them ``out_ready``,
``recovery_valid`` and ``late_ready``), and where its loads lie more than 40 um away, a second
``BUFx12f`` stands halfway to them (four ports).

Tool lines
----------

From ``build/h_tclk/logs/asap7/ctr_top/base/4_1_cts.log``::

   [INFO FLW-1012] Partition clock insertion delay: 342.6 ps slow, 281.7 ps typical, 246.1 ps fast.
   [INFO FLW-1024] u_hub.u_output.u_head_gate.u_cell: leaves from 407.9 to 412.6 ps.
   [INFO FLW-1022] u_hub.u_output.u_head_gate.u_cell: clock at 302.4 ps after 1 BUFx4, registers 132.9 ps after it and +1.0 ps from the mean of 434.2 ps.
   [INFO FLW-1023] 5 port buffers ahead of clock-gate enables set to BUFx12f, 4 with a repeater halfway to loads over 40 um away.
   [INFO FLW-1018] Partitions' registers +182.2 ps from the hub's before balancing.
   [INFO FLW-1019] Hub tree held back by 7 BUFx4, partitions' registers now +9.6 ps from the hub's.
   [INFO FLW-1013] u_partition_ne/clk: clock pin at 242.4 ps, its registers at 585.0 ps, +8.4 ps from the hub's mean of 576.6 ps.
   [INFO FLW-1013] u_partition_nw/clk: clock pin at 244.3 ps, its registers at 586.9 ps, +10.3 ps from the hub's mean of 576.6 ps.
   [INFO RSZ-0032] Inserted 4391 hold buffers.

The four clock pins are reached within 1.9 ps of one another, against 43.6 ps on the corrected
grid's run, where the flights ran from the port and the north pins were 85 um further away.

Results
-------

``build/h_tclk`` took the corrected grid's placed database (``build/ctr_top_v3``, its abstract and
port views) and ran the clock tree and global routing with three threads. The stages were run as
``make orfs-do-cts`` and ``make orfs-do-5_1_grt``: the working tree's RTL and floorplan hooks had
changed since that placement, so ``make cts`` would have run synthesis again. Global routing ended
with no overflow. Timing by mode comes from ``make timing-modes``, clock figures from
``make clock-checks`` (estimated parasitics on the tree's database, partitions by their views),
and the clock-pin slew of the hub's registers at the typical corner from the same timer. The
clock checks passed at every corner in both modes. The corrected grid's databases were timed the
same way.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first layout, sign-off
     - corrected grid (``ctr_top_v3``)
     - this run (``h_tclk``)
   * - port-register skew, SS / TT / FF (ps)
     - 90.8 / 84.3 / 80.2
     - 39.8 / 34.0 / 31.3
     - 37.5 / 33.5 / 31.7
   * - ``out_record`` registers from the mean, SS (ps)
     - 90.8
     - 22.3
     - 25.7
   * - hub insertion delay (mean), SS / TT / FF (ps)
     - 581.8 / 436.9 / 354.3
     - 553.5 / 415.3 / 336.2
     - 566.5 / 433.5 / 356.5
   * - partitions' registers from the hub's mean, SS / TT / FF (ps)
     -
     - -13 to +30 / +24 to +59 / +45 to +76
     - +19 to +21 / +45 to +47 / +60 to +62
   * - clock-pin slew at TT, clock tree / global route (ps)
     - 150.2 (7 pins over 60)
     - 69.6 (1) / 93.0 (12)
     - 62.0 (4) / 78.3 (4)
   * - setup WNS, func SS, clock tree / global route (ps)
     - -141.4
     - -43.0 / -77.7
     - -18.0 / -37.5
   * - setup WNS, func FF, clock tree / global route (ps)
     - +80.5
     - +108.4 / +94.4
     - +157.5 / +141.8
   * - hold WNS, func SS, clock tree / global route (ps)
     - -26.7
     - +8.5 / -42.4 (1,266 endpoints)
     - +5.9 / -22.1 (494)
   * - hold WNS, func FF, clock tree / global route (ps)
     - -41.4
     - +9.7 / -28.6 (1,485)
     - +5.0 / -18.8 (698)
   * - hold buffers at the clock tree
     -
     - 3,691
     - 4,391

At global route the three gates behind input ports still miss, each by less than on the corrected
grid:

.. list-table::
   :header-rows: 1

   * - path at global route, func, SS
     - ``ctr_top_v3`` (ps)
     - ``h_tclk`` (ps)
   * - ``out_ready`` to ``u_hub.u_output.u_head_gate``
     - -77.7
     - -37.5
   * - ``recovery_valid`` to ``u_hub.u_recovery.u_held_gate``
     - -60.1
     - -24.2
   * - ``late_ready`` to ``u_hub.u_late_merge.u_beat_gate``
     - -17.7
     - -13.3

The output's gate is now clocked 133 ps ahead of its registers, against 141 ps, and its setup
takes 50 ps instead of 84. The same run without the repeaters on the port nets read -8.2 ps after
the tree and -55.6 ps at global route on this path: with global-route parasitics the port's
``BUFx12f`` alone left 115 ps in the wire up the spine. What is left now is the gate's lead and a
``BUFx2`` that hold repair put between the port and its buffer::

   657.8  657.8   clock network delay (propagated), registers' mean
   550.0 1207.8 v input external delay
    35.1 1245.8 v hold10252/Y (BUFx2_ASAP7_75t_R)
    24.9 1270.8 v input2124/Y (BUFx12f_ASAP7_75t_L)
    51.5 1322.2 v input2124_repeater_buffer[0]/Y (BUFx12f_ASAP7_75t_L)
    47.5 1369.7 v _45688_/Y (AO21x1_ASAP7_75t_SL)
    20.5 1390.3 v _46095_/Y (AO21x1_ASAP7_75t_SL)
   433.1 1433.1   clock network delay (propagated), at the gate's CLK
   -50.3 1352.8   library setup time
               -37.5   slack (VIOLATED)

The held gate of the recovery channel keeps its own tree, whose depth is two, and its enable's
``OAI21x1`` still drives 8 fF to the gate (141 ps slew, 85 ps setup).

Open points
-----------

- Four head registers (``u_hub.u_output.head_record[82,85,90,92]``) read 62 ps of clock slew at
  the typical corner after the tree and 78 ps at global route, against 60 ps. They share one
  leaf of the rebuilt tree.
- Hold repair puts a ``BUFx2`` ahead of the buffers of ``out_ready`` and ``late_ready``, 35 ps
  on each setup path into a gate. The inputs' hold budget of 0 ps from the mean reaches registers
  clocked after the mean.
- The balance is set at the slow corner. The partition's tree shrinks less from slow to fast than
  the hub's (246.1 against 342.6 ps, 0.72 of it, where the hub's mean falls to 0.63), so the
  partitions' registers come 45 ps after the hub's at the typical corner and 60 ps at the fast
  one, which sign-off will count against hold from the hub into the partitions.
- The flow's own session reads ``late_valid`` at -188 ps, which sign-off's timing does not
  show. Its setup repair stops there, as on the corrected grid. (Read later: the path runs from
  ``rst_n`` through the reset synchronizer's test-mode bypass; see Reset bypass below.)
- Not run: detailed routing, the ECO, sign-off, and the clock checks at global route. The
  moved gates and the rebuilt trees were not seen by the equivalence check.

On the frozen RTL
-----------------

The top was taken again from synthesis with the RTL of the freeze (commit cf04e63, the hub's
48-record late queue among it) and the partition's abstract written from the closing pass's
first clock tree (``PARTITION_STAGE=4_cts``, the 216.0 um outline), with this clock structure
(commit 11024c6, four threads). The top's placement put 6,998 um2 of cells in the hub. The tree
rebuilt 6 input-queue gates and the 48 gates of the late queue's rows, each of depth 3 with 8
leaves, at about a minute each, and balanced the hub against the partitions::

   [INFO FLW-1012] Partition clock insertion delay: 348.7 ps slow, 279.8 ps typical, 241.8 ps fast.
   [INFO FLW-1018] Partitions' registers +129.5 ps from the hub's before balancing.
   [INFO FLW-1019] Hub tree held back by 5 BUFx4, partitions' registers now +5.1 ps from the hub's.
   [INFO RSZ-0046] Found 10686 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -103.308 | -226524.172 | u_hub.u_recovery.held_data[40]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair stopped at -56.2 ps after 9,591 buffers, and the stage failed. The worst endpoints
are the recovery unit's held record, whose gate keeps its own two-level tree. The cause of the
10,686 misses has not been read, and the top has not reached global route on the frozen RTL.

Late queue rows
---------------

The 10,686 hold misses of the frozen RTL came from the late queue's 48 row gates. Each row's
132 registers spread over the hub, so its rebuilt tree put them 185 to 210 ps behind the gate,
and the gate itself hung at the foot of the builder's macro tree (300 to 340 ps). The rows'
registers were clocked 48 to 99 ps after the mean of 450.5 ps, and every write into the queue
from the capture registers missed hold::

   [INFO FLW-1022] u_hub.u_late_merge.queue_bank\[1\].queue_row\[4\].u_gate.u_cell: clock at 340.0 ps after 0 BUFx4, registers 209.6 ps after it and +99.1 ps from the mean of 450.5 ps.

The tree step could only hold a gate back. It also read each rebuilt tree's arrivals after every
single change, and each new cell made the timer levelize the whole top again, about a minute per
gate. Arrivals are now read for every tree first and the changes made afterwards, a round at a
time, which took the tree step from about an hour to 25 minutes. Four structures were tried,
each from the same placement, four threads:

1. Rows moved up the builder's tree, one buffer at a time, until their registers met the mean at
   the slow corner (frozen RTL's placement, abstract from the partition's tree at
   ``PARTITION_STAGE=4_cts``). Hold misses fell to 4,024 and the repair met with 5,976 buffers.
   At global route the rows' enables then missed setup by 38.2 ps (``capture_valid[0]`` to a
   row gate, TNS -619 ps), since a gate moved up is clocked early, and hold read -59.3 ps.
2. The same, balanced at the fast corner against the mean of all registers (the placement from
   the partition's global-route abstract). The rows hold half the hub's registers, so they set
   the mean themselves, and the misses stayed at 10,952 (-131.2 ps, TNS -348 ns). At the fast
   corner the rows were clocked 150 ps after the capture registers that write them: a rebuilt
   tree spread over the hub is mostly wire, and keeps more of its delay from slow to fast than
   the builder's buffers. Stopped in the hold repair at 5,231 buffers.
3. Each gate copied beside every cluster of at most 20 of its registers (``ICGx5``), each copy
   clocked from a net of the builder's register tree, the gate's own subtree and the macro
   tree's idle buffers removed. Taken one level above the leaf buffers, the clusters landed from
   -188 to +136 ps of the ungated registers' mean (6,857 misses). Taken at the input net of the
   nearest leaf buffer, leaves of the macro tree included, -100 to +98 ps (2,766 misses).
4. As 3, with the register tree's leaf buffers only (``clkbuf_leaf_*_regs``), and clusters
   more than 25 ps late moved up at most twice, those more than 12 ps early held back.

.. list-table::
   :header-rows: 1

   * - Structure
     - Clusters from the ungated mean, fast (ps)
     - Hold misses before repair
     - Worst hold (ps)
     - Hold buffers
   * - commit 11024c6
     - rows +48 to +99 (slow)
     - 10,686
     - -103.3
     - 9,591, stopped (RSZ-0060)
   * - 1, rows moved up
     - -15 to +15 (slow)
     - 4,024
     - -97.9
     - 5,976 (+5.7% area)
   * - 2, fast, mean of all
     - rows +150 against their writers
     - 10,952
     - -131.2
     - stopped at 5,231
   * - 4, gate copies
     - -27.1 to +68.6
     - 2,154 (3,834 within the 10 ps margin)
     - see below
     - 5,991 (+5.9% area)

With structure 4 the builder's register tree and the copies put the partitions 92.5 ps after the
hub before balancing, and four ``BUFx4`` on the hub's root brought them to -7.7 ps. After the
tree's repair one setup endpoint was left at -1.3 ps (a copy of the late merge's beat gate). Of
the misses before repair, 609 are writes from the capture registers into the queue rows, 436
hops inside the input queues, 283 records from the NE partition into its input queue, and 278
captures of the partitions' late records. The count of misses fell by four fifths, but the
buffers did not, since a register-to-register path with no logic between, such as a write into
the queue, misses the 10 ps margin and the 8 ps uncertainty with any skew above a few
picoseconds, and each needs one or two buffers. The top's chains still follow placement bands
across clusters. Structure 4 is in the flow (commit b9fbef7); its global route follows.

Global route of structure 4, with no overflow::

   tns max -1048.40
   wns max -41.51
   Startpoint: late_ready (input port clocked by clk)
   Endpoint: u_hub.u_late_merge.u_beat_gate.u_cell_copy_3
   Startpoint: u_partition_ne (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_hub.input_queue[1].u_queue.entry_3[119]$_DFFE_PP_
                                -57.79   slack (VIOLATED)

The moves up are the fault. Every copy more than 25 ps late was hung on the net above its leaf
buffer, and 58 loads ended on ``clknet_3_2_0_clk_regs`` (140 fF), whose far pins then saw a
slew of 215 ps at the slow corner. The worst setup path's input delay counts from the clock of
a register behind one of those copies (``u_hub.input_queue[0].u_queue.u_gate_1.u_cell_copy_3``,
which the SDC's reference register happens to sit under).
The late clusters need another cure. Without the moves up, the same placement listed its latest
copies, all from the late queue's rows, at +94 to +96 ps at the fast corner: each clusters 16 or
17 registers spread over 53 to 62 um (half perimeter), and all of them hung on one net,
``clknet_4_12__leaf_clk_regs``, which then held 154 loads, since the rows lie near the same few
leaf buffers. Halving clusters wider than 40 um and allowing at most six copies on a leaf
buffer's input net stopped the tree step (FLW-1027): the register tree has too few such nets for
the 600 or so copies. The copies need stand-ins while the builder runs, as the partition's leaf
drivers have, so that the builder gives them taps of their own.

Gate copies with stand-ins
--------------------------

The copies are now made ahead of the tree (``flow/ctr_top/clock_start.tcl``): each gate's
registers are cut into clusters of at most 20 that span at most 40 um (half perimeter), each
cluster gets a copy at its centre, and while the builder runs a flop (``DFFHQNx1``) stands in at
the copy's place on the clock net. The tree script hands each stand-in's net to its copy and
removes the stand-in, and no copy is moved up the tree. Same placement, six threads::

   [INFO FLW-1028] 83 clock gates stand in for 1156 copies while the tree is built.
   [INFO FLW-1022] Gated clusters as built, fast corner: +7.7 to +57.5 ps from the ungated registers' mean of 211.0 ps.
   [INFO FLW-1022] Gated clusters as built, slow corner: +16.4 to +74.7 ps from the ungated registers' mean of 347.0 ps.
   [INFO FLW-1018] Partitions' registers +197.8 ps from the hub's before balancing.
   [INFO FLW-1019] Hub tree held back by 8 BUFx4, partitions' registers now +1.0 ps from the hub's.
   [INFO RSZ-0046] Found 2554 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3437 hold buffers.

.. list-table::
   :header-rows: 1

   * - Structure
     - Clusters from the ungated mean, fast (ps)
     - Hold misses before repair (0 ps margin)
     - Setup after the tree's repair (ps)
     - Hold buffers
   * - 4, copies tapped after the tree
     - -27.1 to +68.6
     - 2,154
     - -1.3
     - 5,991 (+5.9% area)
   * - 5, copies with stand-ins
     - +7.7 to +57.5
     - 760
     - +4.2
     - 3,437 (+3.3% area)

The register tree is shallower (ungated mean 347 ps at the slow corner against 470 ps), so the
hub is held back by eight ``BUFx4`` to meet the partitions. Every cluster now comes after the
ungated registers, by the copy's own delay, which no hold-back can cure; of the 760 misses, 238
are hops inside the input queues and 64 the recovery unit's captures from its ports. Structure 5
is in the flow (commit fe00847). Its global route, six threads, has no overflow::

   tns max -985.23
   wns max -55.89
   Startpoint: u_hub.u_late_merge.tail_bank[1]$_SDFF_PN0_
   Endpoint: u_hub.u_late_merge.queue_bank[0].queue_row[5].u_gate.u_cell_copy_18
    23   75.79  436.04  128.87 1353.11 ^ _65645_/Y (AND3x2_ASAP7_75t_SL)
   Startpoint: u_partition_sw (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_hub.input_queue[2].u_queue.entry_3[49]$_DFFE_PP_
                                -36.82   slack (VIOLATED)

The price of the copies is the enable: a queue row's write enable now reaches 23 copies spread
over the hub, and its ``AND3x2`` drives 75.8 fF with a slew of 436 ps at global route, against
the SDC's 320 ps, which the tree's repair had met with placement parasitics. The enables need a
buffer tree of their own after the copies are placed. Hold reads -36.8 ps on a partition's
records into its input queue.

A trial on the same placement drove the enables of every gate with more than eight copies in
groups of eight, each from a ``BUFx4f`` at the group's centre (194 buffers). At global route the
worst setup then moved to ``recovery_valid`` into a copy of the recovery unit's held gate,
-96.8 ps (TNS -1.38 ns), where an ``OAI21x1`` drives six copies' enables over 32.7 fF with a
slew of 538 ps, and the tree's hold repair took 7,079 buffers, since the register that the SDC
picks as the port budgets' reference came out elsewhere. The trial was not kept. The enables are
wires across the hub that only a repair with global-route parasitics sees, and the top's global
route stage skips its repair (``SKIP_INCREMENTAL_REPAIR = 1``), leaving it to the ECO stage.
The layout was not routed further.

Reset bypass
------------

The worst setup paths of the same run all start at ``rst_n``: ``late_valid`` and ``out_valid``
at -188 ps, ``recovery_ready`` at -180 ps, the output's head gate at -113 ps and the reset
stages toward the partitions at -71 ps. Each runs through the reset synchronizer's test-mode
bypass (an ``OAI21x1`` after the input buffer), which the flow times in one functional cycle
because it leaves ``test_mode`` free. In func mode that path does not exist, and in shift mode it
has the 10 ns period. The flow's SDC now gives paths from ``rst_n`` the shift period, as it
already did for ``scan_enable`` and ``test_mode``, while the synchronizer's own bound and
sign-off's modes stay as they were. Hold repair had put four ``BUFx2`` into the bypass's output
net, which the functional reset shares (130 ps), since the hold check of the bypass is a real one
in shift mode.

Repair at global route
----------------------

The tree step's own ``repair_design`` stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm
or modITerm`` once the stand-ins had been handed over, while the same command on the saved tree
database ran clean. The enables are therefore buffered at the start of the routing stage, on the
freshly loaded database with placement parasitics, and setup and hold are repaired after global
routing with its parasitics. The legalizer runs in both with the partitions set as covers, as in
the tree step, and the 45-minute diamond search of the stock repair did not recur.

The run started from the placement of the structure above, with the tree built again on the
timing views of the routed partition (commit e524c21's tree, insertion delay 319.4 ps slow,
225.1 ps fast). The tree's hold repair took 4,036 buffers for 2,975 endpoints, against 3,437 for
760 on the views of the partition's global route.

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``repair_design`` before global routing
     - 238 buffers in 66 nets, 45 cells resized
     - +1.2 (placement)
     - 
   * - global route, six threads, 62 s, no overflow
     - 
     - -16.6 (9 endpoints)
     - 2,301 endpoints under 10 ps
   * - repair with global-route parasitics
     - 2 cells resized, 975 hold buffers
     - +8.4
     - +9.3

The incremental route after the repair also ended without overflow. The 380 nets that cross the
spine between the SRAM bands take 60% of its 637 free vertical tracks.

Registers at the ports
----------------------

Sign-off's port skew on the frozen RTL's routed top read 77.1 ps at SS (64 of 286 registers on
port paths more than 50 ps from the registers' mean), nearly all of them ``u_hub.u_recovery.held_data``
in the south strip. All 69 registers there read +10.6 to +77.3 ps from the mean, because the tree
builder fed them from its root: ``clk_hub_buffer_0`` at (221.2, 2.4) um climbs 94 um up the spine
to ``clkbuf_0_clk`` (76 ps), and a 106 ps stage from ``clkbuf_5_5_0`` at (193.1, 104.8) um comes
back down to ``clkbuf_leaf_250`` at (212.2, 6.2) um, ahead of the gate copies' 37 ps. The gate
balance only holds back early clusters, so nothing corrected the late ones. Each
``recovery_data`` input then carried 13 hold buffers, which in turn set the seven ``held_data``
setup misses (-14.4 ps).

The tree step now feeds every leaf driver within 60 um of the hub's feed whose registers are more
than 25 ps late straight from the hub's net, through ``BUFx4`` stages added one round at a time
until the leaf meets the registers' mean within 12 ps. The run took the tree again from the
placement of the run above, on the routed partition's views of its third run (insertion delay
302.7 ps slow, 210.7 ps fast, against 319.4 and 225.1 in the abstract the top had used)::

   [INFO FLW-1018] Partitions' registers +172.9 ps from the hub's before balancing.
   [INFO FLW-1019] Hub tree held back by 7 BUFx4, partitions' registers now +0.2 ps from the hub's.
   [INFO FLW-1034] 5 late leaves beside the port fed from the hub's net through 55 BUFx4, now -3.4 to +1.2 ps from the registers' mean.

The tree's hold repair took 3,247 buffers for 2,775 endpoints (4,036 for 2,975 before).

A first global route of this tree also buffered every wire over 80 um before routing, for the
ring crossings and the scan input that the estimates had read within the slew limit: 2,029
buffers in 1,635 nets, after which global routing ended with 195 gcells overflowed in the spine
between the south strip and the SRAM bands (GRT-0116). Without that option, and with slew
repaired once more on global-route parasitics ahead of the timing repair (25 buffers in 108
nets), global routing ended without overflow in 15 minutes, and the repair after it read::

   worst slack max 8.8
   worst slack min 9.1

Detailed routing of that tree took 43 minutes at eight threads (19.8 GB) and ended with no
violation. The ECO stage, reading the routed top as sign-off does (runs/eco_routing.rst), found::

   [INFO FLW-0985] routed, slow: setup WNS -69.6 ps, hold WNS -13.4 ps
   [INFO FLW-0985] routed, fast: setup WNS 100.1 ps, hold WNS -10.1 ps
   [INFO FLW-0989] routed: setup TNS -471.2 ps, 16 slew violations

Every setup miss was a gate copy's enable: the five copies of ``u_recovery.u_held_gate`` (-65.3
to -69.6 ps, from ``recovery_valid``), ten of ``u_late_merge.u_beat_gate`` (-1.5 to -30.5 ps, from
``late_ready``) and four of ``u_output.u_head_gate`` (-0.4 to -4.7 ps). The held-data gate's
copies were the leaves fed beside the port: on the routed tree they stood about 20 ps ahead of
the registers' mean, since the builder's tree came out slower than its estimate while the chain
of ``BUFx4`` did not, and the input budget counts from the mean. Hold missed on 22 endpoints at
the fast corner, the late merge's ``capture_data`` from the partitions and two input queues'
entries. Twelve slew misses remained, all but one on the ring crossings (``place11384/Y`` at
403.5 ps).

The ECO stage now gives those leaves ``BUFx4`` stages on the extracted tree before its repair::

   [INFO FLW-1037] 5 port leaves given 5 BUFx4 on the routed tree, now -0.1 to +9.0 ps from the registers' mean of 574.2 ps.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS 19.3 ps, hold WNS 7.7 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS 146.8 ps, hold WNS 3.1 ps
   [INFO FLW-0989] repaired, before routing: setup TNS 0.0 ps, 9 slew violations

The repair itself added 4 hold buffers and 2 buffers for slew and resized 7 cells.
