Plan
====

Lizardfish-CTR merges the sixteen exchange feeds of the market-data appliance into one record
stream ordered by exchange timestamp. Each venue sends its records on two lines, A and B, and the
block keeps the first copy of each sequence number. A venue's records are reordered in a 256-slot
window held in one SRAM, gaps are filled from a recovery port, and a gap that stays open for a
programmed wait is released with a gap marker. A tournament tree of two-entry nodes merges the
sixteen venues onto one 128-bit output at one record a cycle. A record that arrives after the
merged stream has passed its key leaves on a 64-bit late stream. The core clock is 1.0 GHz in
ASAP7. What is seen at the ports and registers, and every ordering rule, is given in the
interface specification.

Levels and instances
--------------------

The block is built from two levels. The partition ``ctr_partition`` serves four venues, each with
one ``fakeram_256x128`` SRAM, and holds tree levels 1 and 2. It is hardened once and placed four
times. The top level ``ctr_top`` holds the four partition instances and the hub, which holds tree
levels 3 and 4, the time base, recovery steering, the late-stream merge, the event counters and
the register ring master.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - index p
     - venues
   * - ``u_partition_nw``
     - R0
     - 0
     - 0 to 3
   * - ``u_partition_ne``
     - MY
     - 1
     - 4 to 7
   * - ``u_partition_sw``
     - MX
     - 2
     - 8 to 11
   * - ``u_partition_se``
     - R180
     - 3
     - 12 to 15

The partition is estimated at 25,000 cells and the top at 14,000, so the block holds about
114,000 cells and 16 SRAMs. The partition parameter ``VENUES`` (3 to 4, default 4) is the one
sizing parameter, and the top never overrides it. The partition carries no identity strap. The
hub adds the partition index to every venue tag and the ring addresses stops by position, so the
four copies are one netlist in every context.

Records, keys and entries
-------------------------

The record layout and the merge key ``{timestamp, venue[3:0]}`` are given in the interface
specification. Inside the tree every entry carries a two-bit kind: 0 watermark, 1 record, 2 gap
marker. A watermark carries its time in record bits 127:80, and its other bits are free.

A record or a gap marker is transferred exactly once, and a node pops its child only for one of
these. A watermark is a promise that its subtree will offer no lower key. It is copied and never
popped, and a newer entry arriving behind it overwrites it.

Venue leaf
----------

Each venue has one leaf ``ctr_venue_leaf``, a short pipeline in front of its SRAM.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - F1
     - feed input registers of lines A and B (valid, last, 64-bit data)
   * - assembly
     - per line, the first beat is held and the second completes a 128-bit record into the
       line's one-record holding register
   * - F2
     - one record a cycle from the A, B and recovery holding registers, in that priority: window
       classification against the head, valid bitmap and release-mark lookup, and in the same
       cycle the slot claim or the head advance, then the gap timer's release step
   * - F3
     - SRAM write of the claimed record at slot ``seq[7:0]``, or bypass into the head queue when
       the record is the head and nothing is pending
   * - head
     - three-entry head queue, read ahead from the SRAM while entries plus reads in flight are
       below three, offered to tree level 1

The valid bitmap (256 bits), the release marks (256 bits) and the release tag of each slot (bit 8
of the released number, 256 bits) are held in flip-flops, so duplicate checks never use the SRAM
port. Because F2 claims the slot and moves the head in the cycle that it classifies a record, the
next record in F2 already sees the claim, and two copies of one number are resolved to one
delivery at any skew between the lines (design review, R1). The release step is decided after the
claim of the same cycle, so a claim of the head slot cancels the release (R2). A record that goes
late clears its slot's mark in F3, unless the slot was marked for the number 256 away in that
record's F2 cycle, since that mark belongs to the other number.

The SRAM has one port and serves one access a cycle, writes ahead of the head read. Read data is
used only in the cycle after the read, and a slot whose write is still in F3 is forwarded, never
read. Each line completes at most one record every two cycles, so the two lines together offer at
most one record a cycle, which F2 takes. One holding register per line is therefore enough to keep
the feed lossless, and recovered records wait behind the feed through their credits.

The head queue has three entries because the SRAM returns data one cycle after the read. With
two entries a venue that holds the next keys would feed only two records every three cycles
(R5). With three, one read is always in flight and the queue keeps one record a cycle.

The gap timer, the beyond-window rule, the release marks and the late stream behave as the
interface specification states. With nothing pending the watermark is ``now - BOUND``, saturated at
zero and never below the venue's floor. While any record of the venue is pending, in flight or
queued, the leaf holds the watermark at the time last offered. That is lower than the pending
records' keys, which is safe, and it also holds the floor while a gap is open. Each
leaf has a one-record late register, which loads the next late record in the cycle in which the
partition takes the present one. The partition takes one occupied late register a cycle, round
robin, and sends the whole record on ``lat_*``. With ``VENUES`` at 3 the absent leaf offers a
constant watermark at the top key.

Merge tree
----------

Every node ``ctr_tree_node`` has a two-entry output queue built as a shift queue, so its head is
a plain flip-flop. In one cycle a node compares the heads of its two children, selects the lower
key, pops the winner's child if the winner is a record or marker, and writes its own queue. A
node accepts an entry when its registered count is below two or when its tail is a watermark,
which the new entry overwrites. The decision uses the node's own registers only, so no ready
signal chains between levels. A node that holds one entry and is popped by its parent accepts a
new one in the same cycle, so one entry a cycle still flows. After reset each node holds a
watermark of time zero.

.. list-table::
   :header-rows: 1

   * - level
     - node
     - children
     - key width
   * - 1
     - two per partition
     - leaves 0 and 1, leaves 2 and 3
     - 50 bits
   * - 2
     - one per partition
     - the two level-1 nodes
     - 50 bits
   * - 3
     - one per side of the spine
     - nw and sw (west), ne and se (east)
     - 52 bits
   * - 4 (root)
     - one, on the spine axis
     - west and east level-3 nodes
     - 52 bits

The node loop (a 52-bit compare, the select and the pop into the child's queue) must close in one
cycle at the slow corner with at most 25% of the level's cells in SLVT. It is the deepest logic in
the block. Entries of one venue always travel one path of FIFO queues, so per-venue order is kept
without a sequence compare.

Partition-to-hub crossing
-------------------------

Every partition port is registered inside the partition, and its hub end is registered in the hub,
with no register between. The exceptions are ``ring_in`` of sw and se, which are driven straight
from ``ring_out`` of ne and sw. The winner bus ``win_*`` carries 133 bits: valid, kind, local venue
and the record. Records and gap markers need a credit. A watermark needs none and is sent in every
cycle in which no record is sent. When the level-2 head is a record without a credit, the partition
sends a watermark at that record's key. In the hub a watermark updates the partition's watermark
register, and the level-3 child head is the input queue's head when the queue holds an entry and
that register otherwise. Records and watermarks share one ordered path, so the register never runs
ahead of a queued record.

.. list-table:: Credit loop of ``win_*``
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - n
     - the partition's winner register sends an entry and spends a credit
   * - n+1
     - the hub input queue captures the entry
   * - n+2
     - level 3 pops it at the earliest, and the hub's credit register pulses ``win_credit``
   * - n+3
     - the partition's credit input register captures the pulse
   * - n+4
     - the returned credit sends the next entry

A credit is away for four cycles, so four credits let one partition send one entry a cycle. The
partition never has more entries in the hub than it holds credits, so a four-entry input queue
cannot overflow, and four is also the fewest entries that sustain one entry a cycle.

The recovery channel uses the same four-cycle loop with 64-bit beats. The hub sends a beat at edge
n, the partition's beat buffer captures it at n+1 and pulses its credit at n+2, the hub captures
the credit at n+3 and sends with it at n+4. The hub holds four recovery credits for each
partition, enough for one beat a cycle.

The late channel ``lat_*`` carries one whole record a transfer (valid, local venue and 128 bits)
and uses the same four-cycle loop with four record credits held by the partition, so each
partition can send one late record a cycle (design review, L1). The hub captures each
partition's transfer in its own register and writes the captured records, up to four a cycle,
into one late queue shared by the four partitions. The queue holds 48 entries of 132 bits
(record, partition and local venue) in four banks of 12, interleaved by entry index. The
captured records take consecutive entries from the tail, in partition order, so each bank takes
at most one write a cycle. ``late_*`` drains the head entry as two 64-bit beats.

.. list-table:: Credit loop of ``lat_*``
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - n
     - the partition's late register sends a record and spends a credit
   * - n+1
     - the hub's capture register takes the record
   * - n+2
     - the record is written into the late queue, and the hub's credit register returns the
       credit while the free count is above zero
   * - n+3
     - the partition's credit input register captures the pulse
   * - n+4
     - the returned credit sends the next record

Every credit is backed by a free entry. The hub's free count is 48 less the occupied entries,
the credits that the partitions hold or have in flight and the records on their way to the
queue. It starts at 32 (four credits for each partition), falls by one for each credit returned
and rises by one for each record drained. A write into the queue owes its partition a credit, and
each owed partition gets one in every cycle while the count is above zero, in turn when the count
is short, so the queue cannot overflow. The sizes that this absorbs are derived in the interface
specification (Watermarks and the late stream). The head pointer, occupancy and free count take a
drained record one cycle after its second beat is loaded, through one register, so that
``late_ready`` drives only the beat register's gate enable and three flops.

The write from the capture registers into the queue crosses the hub in one cycle, from the
capture registers at the four partitions' ``lat_*`` rows to the array. Should it not close there,
a second register lengthens the loop to five cycles, and the credits become five and the queue
36 + 3 x 5 = 51 entries, 52 in four banks of 13 (design review, Late bursts).

Hub
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - work
   * - input queues
     - four, one per partition, four entries each, written straight from ``win_*``, plus the
       watermark registers
   * - tree levels 3 and 4
     - one level-3 node on each side of the spine and the root at block center, all with 4-bit
       venues
   * - output
     - ``out_*`` driven from the root's head register, popped by ``out_ready``
   * - time base
     - 48-bit ns counter, set through the ring, broadcast through one register for each
       partition, so all four see the same time two cycles after the hub
   * - recovery steering
     - ``recovery_*`` captured at the spine's south end and steered by ``recovery_venue[3:2]`` to
       the partition's ``rcv_*`` channel
   * - late merge
     - a capture register for each partition, the 48-record late queue with its free count and
       credits, and the beat register that drives ``late_*``
   * - counters
     - 64 event counters of 12 bits (16 venues, four kinds) fed by the partitions' ``event_*``
       ports, which give a venue's drops as a count
   * - ring master
     - ring stop on ``ring_clk``, one handshake crossing into ``clk``, and the ``clk`` ring
       through the hub stop and the partitions in the order nw, ne, sw, se
   * - resets
     - synchronizers of ``rst_n`` on ``clk`` and of ``ring_rst_n`` on ``ring_clk``, bypassed in
       ``test_mode``, a synchronizer of ``rst_n`` on ``ring_clk`` for the ring master, and the
       reset pipeline

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - the whole core, both levels
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - the ring master's ring side in the hub

Setup and hold are timed at SS, 0.63 V and 100 C with 5% OCV on cells and nets, and hold is
also timed at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. The SRAM has only a
typical view, so its cells are derated by 10%, and every figure on an SRAM path is an estimate.

There are two modes. In ``func`` the scan controls are held low. In ``shift`` both clocks run at 10
ns with ``scan_enable`` and ``test_mode`` high. The only clock-domain crossing is the ring master's
four-phase handshake. The request and acknowledge levels and the core-ready flag pass through
two-flop synchronizers (``ctr_sync``), and the request packet is held stable until it is
acknowledged. The crossing is bounded by a maximum delay without clock latency and has no hold
check.

SRAMs, clock gates and synchronizers sit behind the wrappers ``ctr_sram_256x128``,
``ctr_clock_gate`` and ``ctr_sync``. The clock gate is synthesized as ``ICGx1_ASAP7_75t_R``,
and the partition's clock tree replaces it by copies of ``ICGx5_ASAP7_75t_L``, one beside each
cluster of at most 24 of its registers (runs/partition_clock.rst). It serves wide
registers that load seldom: holding registers, head-queue entries, hub input queues and counters.
The local reset forces every gate's enable, so synchronous resets reach gated registers (R7), and
``scan_enable`` drives the gate's test enable. Valid bits and counts are never gated.

Both resets assert asynchronously at their synchronizers and are released through them. Every
register behind a synchronizer resets synchronously, so every functional flop can take a scan
flop (the kit has no scan flop with an asynchronous reset). The partition sees ``rst_n`` as a
synchronous input from a hub register. Edge 1 is the first rising edge of ``clk`` after
``rst_n`` is released.

.. list-table:: Release of ``rst_n``
   :header-rows: 1
   :widths: 50 15 35

   * - stage
     - high after edge
     - stages
   * - hub reset synchronizer
     - 2
     - two
   * - hub register driving each partition's ``rst_n``
     - 3
     - one
   * - partition reset pipeline (local reset of the leaves)
     - 7
     - four
   * - hub local reset, after the synchronizer
     - 7
     - five

The table holds when the release of ``rst_n`` meets the synchronizer's recovery time before edge 1.
The path from the port is bounded at 1 ns past its 0.50 ns input delay with no recovery check, so
the release can reach the synchronizer after edge 1, and every stage then goes high one edge later.
The leaves' F1 registers therefore ignore the feed beat sampled at edge 7, take the one at edge 9,
and take the one at edge 8 only when the release meets the recovery time. The hub keeps
``recovery_ready``, ``out_valid`` and ``late_valid`` low until edge 8 at the earliest. The hub's
five stages match the partition's one plus four, so both levels leave reset together.

The interface specification sets the minimum reset lengths, 64 ``clk`` cycles for ``rst_n`` and
four ``ring_clk`` cycles for ``ring_rst_n``. On assertion the deepest registers (the leaves) see
the reset five edges after the synchronizer and take it at the sixth. The core-ready flag then
reaches the ring side through its synchronizer within three ``ring_clk`` cycles (30 ``clk``
cycles), where the ring master turns a request still waiting for its acknowledge into an error
response. A response that falls due before then is made an error by the ring master's own copy of
``rst_n`` on ``ring_clk``, which asserts at once. That is 36 cycles, which leaves 28 of the 64 as
margin. On the ring side every register takes the reset at
the first ``ring_clk`` edge, and the ``clk`` side sees the request fall within two ``clk``
cycles, so four ``ring_clk`` cycles leave margin too.

Latency budget
--------------

The specification's bound is 13 cycles from a record's last feed beat to the output port, with no
gap or earlier record pending in its venue.

.. list-table::
   :header-rows: 1

   * - register that takes the record
     - edge
   * - F1 samples the last feed beat at the partition port
     - 0
   * - holding register, F2, and F3 with the bypass into the head queue
     - 1 to 3
   * - tree levels 1 and 2
     - 4, 5
   * - partition winner register, hub input queue
     - 6, 7
   * - level 3, root (its head register drives ``out_*``)
     - 8, 9

With nothing pending the record is on ``out_*`` in cycle 9, four cycles inside the bound. A record
that cannot take the bypass goes through the SRAM. The write in F3 at edge 3 is followed by the
read at edge 4 and the head queue at edge 5, which adds two cycles and gives 11, two inside the
bound. The bench counts up to the edge at which the consumer takes the record with ``out_ready``
high, one edge later, so its figure reads 10 on the bypass path and 12 through the SRAM. The bound
holds for a record whose key is already at or below every other venue's offer when its last beat
arrives, with no record or gap marker of lower key still in the tree. Any other record waits for
the other venues' watermarks or for lower keys in the tree by design, and the idle-latency run
builds that case (R6).

Flop and scan budget
--------------------

The scan limit is eight chains in the partition and four at the top, none over 1,500 flops. The
figures below are estimates, to be recounted at the first synthesis.

.. list-table:: Partition
   :header-rows: 1
   :widths: 70 30

   * - unit
     - flops
   * - valid bitmaps, release marks and release tags, 4 x 768
     - 3,072
   * - rest of the four leaves (line, holding and pipeline registers, head queues, late
       registers, head, floor, timer)
     - about 4,000 to 5,500
   * - levels 1 and 2, winner register, recovery intake, late path, ring stop, time and events
     - about 1,000 to 1,500
   * - total
     - about 8,000 to 10,000

Eight chains of 1,500 hold 12,000 flops, so the partition's chains are 1,000 to 1,250 long with
2,000 flops of headroom. A Yosys synthesis of the RTL gives 11,725 flops, which leaves 275.

.. list-table:: Top
   :header-rows: 1
   :widths: 70 30

   * - unit
     - flops
   * - input queues, 4 x 4 entries x 133 bits
     - 2,128
   * - watermark registers
     - about 200
   * - level 3 and root, 3 nodes x 2 entries x 134 bits
     - 804
   * - time base, staging and broadcast registers
     - about 290
   * - recovery capture and channel registers
     - about 340
   * - late capture registers, 4 x 131 bits, late queue pointers, free count, owed credits and
       the output register
     - about 640
   * - event capture, ring stop and master, credits, reset pipeline
     - about 360
   * - hub outside the counters
     - about 4,700
   * - event counters, 64 x 12 bits
     - 768
   * - top total
     - about 5,500

The top is held within its four chains of 1,500, 6,000 scan flops. A Yosys synthesis of the hub
gives 5,656 scan flops, which leaves 344 for the recount, 86 for each chain. The counters are 12 bits.

The late queue's array, 48 entries of 132 bits (6,336 flops), is not counted here, since it is
not on the chains (see Scan).

Floorplan
---------

Grid
~~~~

Block sizes are multiples of 8.64 um. The site is 0.054 x 0.270 um, and the routing pitches of
the kit's technology LEF are 0.036 um (M1 to M3), 0.048 um (M4, M5), 0.064 um (M6, M7) and
0.080 um (M8, M9). Their least common multiple is 2^6 x 3^3 x 5 nm, which is 8.64 um, so an edge
on this grid falls on a site, a row and a track of every layer. The spine alone moves blocks
in x only, by steps of 1.728 um (see Spine).

The platform lays tracks a quarter pitch in from the origin (M5 at 12 nm on a 48 nm pitch).
Mirroring a block that is a whole number of pitches wide moves such a track to three quarters of
a pitch, half a pitch off the top's tracks. Both levels therefore lay M4 to M7 tracks at
half-pitch offsets, which map onto themselves under mirroring. Partition pins use M4 to M7 only,
and partition origins lie on the 0.192 um grid common to those layers, so all four copies land on
the top's tracks (R11).

Partition
~~~~~~~~~

The master is the north-west partition in R0. The plan's first estimate was a bounding box of
155.52 x 146.88 um with a 95.04 x 60.48 um notch. The first synthesis gave about 60,800 cells and
11,400 flip-flops, 8,200 um2 of cells, which would fill 71% of that L's free area against the 52%
target. The box was then regrown to 233.28 x 138.24 um with a 138.24 x 43.2 um notch, which
placed at 45.5% (9,404 um2 of cells), 14% more area than the target asks. The outline is now
216.0 x 138.24 um (25 x 16 steps of 8.64 um) with the same notch at its south-east corner, which
faces block center. The specification bounds the outline at 30,000 um2, and the box takes
29,859.8 um2. The notch is 16 x 5 steps, 20% of the box.

The four SRAMs (16.72 x 84.0 um) stand upright in an 86.4 um band along the north edge, flush
with the west and east edges, as two facing pairs with the inner two back to back. The band's
lower edge is 8.64 um and the SRAMs' lower edges 11 um above the notch. The width left between
the SRAMs is 216.0 - 4 x 16.72 = 149.12 um. The west channel runs the full height and the east
channel stops at the notch, so the inner pair's common edge is set where the two channels offer
the same area. With a west channel of width w and an east one of 149.12 - w, that is
138.24 w = 95.04 (149.12 - w), or w = 60.74 um. On the site grid the common edge stands at
x = 94.176 um, which gives channels of 60.736 and 88.384 um and 8,396 and 8,400 um2. Each channel
faces the pins of its pair and holds those two venues' feed registers, window logic and head
queues. Feed pins are on the north edge above each channel, so each venue's data flows straight
down its channel. Level-1 nodes sit at the south end of each channel, and level 2 and the winner
register at the L's inner corner.

The inner pair is a wall that signals cross on M6 over the SRAMs or through the corridor between
the SRAMs' lower edge and the notch. Two floorplans before the regrown box failed global routing
(runs/partition_route.rst). With two channels of 83.2 um, the east channel was too small for its
two venues, the placer moved half of venue 2 to the west, 1,594 nets crossed the wall and about
48,000 edges overflowed. With the wall moved west, 516 nets crossed, but the notch then left a
corridor of only 2.4 um under the wall, and about 700 edges stayed overflowed at the L's inner
corner, where both level-1 nodes meet level 2. The notch was therefore lowered by one step of
8.64 um, which opens an 11 um corridor with every layer at the inner corner. In the present
outline the notch's west edge (77.76 um) lies 0.3 um east of the wall's west face (77.456 um), so
the corridor spans the whole wall and joins the east channel to the L's lower leg.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - bounding box, 216.0 x 138.24
     - 29,859.8
   * - notch, 138.24 x 43.2
     - 5,972.0
   * - L
     - 23,887.8
   * - four SRAMs, 4 x 16.72 x 84.0
     - 5,617.9
   * - free area of the L
     - 18,269.9
   * - cell area at the 52% utilization target
     - 9,500
   * - east channel, 88.384 x 95.04
     - 8,400.0
   * - cell area of the east channel at its 65% limit
     - 5,460

The scan flop ``SDFHx1`` is 0.36 um2, so the 11,727 scan flops of the placed partition take
about 4,300 um2, close to half of its 9,404 um2 of placed cells, which fill 51.5% of the new
L's free area. The placement check holds utilization to the 52% target within two points. The
clock tree and its hold repair add to the cell area after placement and are not counted there.

The east channel is the far channel. It is closed by SRAMs on both sides and by the notch below,
and opens into the rest of the L only through the corridor under the wall, so its cells cannot
spread. Its two venues and their level-1 node take about 3,900 um2 after synthesis, 46% of the
channel. Its density is checked at placement against 65%, beside the 52% over the L (R9). The
west channel opens into the L's lower leg.

.. list-table:: Partition pins by side (master in R0)
   :header-rows: 1
   :widths: 30 55 15

   * - edge
     - pins
     - layers
   * - north, above the west channel
     - ``feed_a_*``, ``feed_b_*`` of venues 0 and 1 (264)
     - M5
   * - north, above the east channel
     - ``feed_a_*``, ``feed_b_*`` of venues 2 and 3 (264)
     - M5
   * - notch, east-facing edge
     - ``clk`` nearest the inner corner, then ``win_*``, ``time_*``, ``rst_n``, ``ring_*``,
       ``event_*``, scan and test ports (325)
     - M4, M6
   * - notch, south-facing edge under the east channel
     - ``rcv_*``, ``lat_*`` (201)
     - M5
   * - west, south, outer east
     - none
     -

Top
~~~

The top places NW and SW on the west of the spine and NE and SE on the east, one master in four
orientations. The west partitions meet along the block's horizontal center line, as do the east
ones. The hub fills the four notches around block center, so the four winner flights and the
four clock flights are equal by symmetry. The four notches and the spine between them give the
hub 286.848 x 86.4 um, about 24,800 um2. The hub's cells took about 3,700 um2 after
synthesis before the late queue, which adds about 1,850 um2 of array flops and 500 um2 of write
and read selection, so about 6,100 um2. The hub is not bound by area. Its size follows from the
partition's SRAM band and channels.

Each level-3 node stands between the winner pins of its two partitions, about 60 um from each.
The root at block center is about 100 um from each level-3 node, so the root's node loop carries
the longest wires of any node and is checked at the first top placement.

Plain strips along the north and south die edges hold the port buffers. Each strip is 8.64 um
high. The north strip holds the 1,056 feed buffers of NW and NE, and the south strip those of SW
and SE and the 453 ports of the spine's south end (``out_*``, ``late_*``, ``recovery_*``,
``ring_*``, scan, clocks and resets). At 0.073 um2 a buffer (``BUFx2``), neither strip is 5% full.
The die is 2 x 216.0 + 10.368 = 442.368 um wide and 2 x 138.24 + 2 x 8.64 = 293.76 um high,
129,950 um2 against the specification's bound of 131,200 um2.
The top's pins are all on the north and south edges. The feeds of NW and NE enter from the north
edge above their channels, those of SW and SE from the south edge, and every other port is on the
south edge at the foot of the spine.

The top routes signals on M1 to M7 outside the partitions and on M7 over them. M8 and M9 carry
power. The partition's abstract carries the L as its outline, with obstructions over the L alone.
Rows are cut only under the L, and the hub's cells are placed, legalized and routed inside the
notches. The first top floorplan run must show that the L works as a hardened block, and if a
tool treats the bounding box as solid, its message is recorded before any workaround.

Spine
~~~~~

The spine is a plain vertical channel between the west and east partitions. Its south part runs
95.04 um between SW and SE, from the south strip to the notches, where it steps
out by 138.24 um on each side into the hub. Every net from the south strip to the hub runs in it.

.. list-table:: Nets in the spine
   :header-rows: 1

   * - group
     - nets
   * - ``out_*`` (valid, gap, venue, record, ready)
     - 135
   * - ``late_*`` (valid, last, venue, data, ready)
     - 71
   * - ``recovery_*`` (valid, last, venue, data, ready)
     - 71
   * - ``ring_in_*``, ``ring_out_*``
     - 98
   * - ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``
     - 74
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4
   * - total
     - 453

The two clocks are routed at double width and spacing, three tracks each, so the nets take 457
tracks. The top may use the vertical layers M3, M5 and M7 in the spine, on pitches of 0.036,
0.048 and 0.064 um.

The spine is sized as a stepped channel in the manner of Optimal Routing of Stepped Channels,
sections 4 and 5. The parts of the channel that no net may use are entered as fixed wires, like
the virtual nets that the method puts in a stepped channel's boundary zones, and the density of
each zone counts them with the real nets. Without them the density understates the tracks
needed. The fixed wires in the spine are these:

- one track on each side of each layer, next to the partitions' obstruction edge,
- the top's M5 straps, one VDD and one VSS strap of 0.12 um every 2.16 um, four tracks each,
- one VDD and one VSS strap of 0.544 um on M7, which joins the M8 mesh to the spine's M6 grid,
  ten tracks each.

No partition pin faces the spine, since the SRAMs stand flush with the partitions' spine edges.
The nearest partition pins are the ``rcv_*`` and ``lat_*`` rows of SW and SE, 16.72 um from the
spine in the step zone. Their keep-outs are fixed wires of that zone, which is more than 200 um
wide, so the zone between the SRAM bands binds.

.. list-table:: Density between the SRAM bands
   :header-rows: 1

   * - spine width (um)
     - M3, M5, M7 tracks
     - fixed wires
     - density
     - use of tracks
   * - 8.64
     - 240 + 180 + 135 = 555
     - 58
     - 515
     - 93%
   * - 10.368
     - 288 + 216 + 162 = 666
     - 66
     - 523
     - 79%
   * - 12.0
     - 333 + 250 + 187 = 770
     - 74
     - 531
     - 69%

The count above asks for 10.368 um, six steps of 1.728 um, at which a fifth of the tracks stays
free. The step of 1.728 um is the common multiple of the 0.192 um placement grid, the 0.054 um
site and the vertical track pitches of M3, M5 and M7, so the east copies keep their tracks on the
top's. The top's first floorplans were built with a spine of 8.64 um, where the floorplan's own
count found 550 vertical tracks on M3, M5 and M7, 24 of them under supply wires, for the 453
nets. Global routing on that floorplan left 31 overflowed gcells on M4 and M6 at the spine's
west edge beside SW, where nets step out of the spine (see the run record of the top's route),
so the spine is now 10.368 um, and the floorplan counts 661 vertical tracks, 24 of them under
supply wires.

Power grid
----------

The partition has M1 and M2 rails, M5 and M6 straps (M5 across each SRAM's M4 supply rails), and
M7 straps as its supply pins. The top has an M8 and M9 mesh over the die, joined to the
partitions' M7 pins and to its own M5 and M6 grid in the hub, spine and strips.

The specification allows a static IR drop of 3% on each rail, with 3 mW for each SRAM (12 mW for a
partition, 48 mW for the block). The drops of the two levels add, so the limit is split as 1.0%
for the partition and 2.0% for the top. The top takes the larger share because its mesh carries
the current of all sixteen SRAMs and the hub from the feed points to the partitions' pins. A
block's own grid on this kit drops about 0.2% (R10). Every IR figure rests on the SRAM's assumed
power and is an estimate.

Scan
----

The partition has eight chains and the top four, 36 in all, none over 1,500 flops. Chains are
stitched by placement after the plain flops are swapped for ``SDFHx1``, which has only an inverted
output, so a chain may invert its data. A chain that changes clock domain gets a lockup latch
(``DLLx1``). No chain ends on a synchronizer's first stage. Scan ports are declared in the RTL.

The hub's late queue array is left off the chains and keeps plain flops, like a register file.
Its 6,336 flops would bring the top to about 12,000 scan flops against the 6,000 that four chains
of 1,500 hold, while an SRAM would need a write every cycle and a read every two cycles, more than
one port serves. The array has no reset and is written only from the scanned capture registers
and read only into the scanned beat register of ``late_*``, so its logic on both sides stays on
the chains. Its flops are the only ones named
``u_hub.u_late_merge.queue_bank[b].queue_row[r].queue_data[i]`` after synthesis (bank 0 to 3,
row 0 to 11, bit 0 to 131), and the scan swap leaves the flops of that name alone. Their 48 clock
gates stay in place, and ``scan_enable`` opens them during shift.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - ports
   * - ``ctr_partition``
     - ``scan_enable``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``ctr_top``
     - ``scan_enable``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]`` (bits 3:0 the top's
       own chains, then eight for each partition in the order nw, ne, sw, se)

Partition port budgets
----------------------

One partition constraint set holds in all four contexts. Port budgets count from the mean clock
arrival at the partition's registers. Each partition port is registered inside the partition and
at the hub end, so a crossing holds the hub register's clock-to-output, the flight, the partition
register's setup and 30 ps of uncertainty. At the slow corner the first and third are about 80
and 20 ps, so about 870 ps of the 1000 ps cycle are left for the flight on both sides. The table
gives each port group the delay outside the partition as a share of the cycle. The ring links
from ``ring_out`` of ne to ``ring_in`` of sw and from sw to se have no hub register, and the
partition's budgets alone do not cover such a port-to-port path, so these two links are timed by
flat timing of both levels.

.. list-table::
   :header-rows: 1
   :widths: 46 10 16 14 14

   * - ports
     - direction
     - delay outside (max)
     - share
     - min
   * - ``feed_a_*``, ``feed_b_*``
     - in
     - 670 ps
     - 67%
     - 10 ps
   * - ``rst_n``, ``win_credit``, ``rcv_valid``, ``rcv_last``, ``rcv_venue``, ``rcv_data``,
       ``lat_credit``, ``time_valid``, ``time_now``, ``ring_in_valid``, ``ring_in_data``
     - in
     - 510 ps
     - 51%
     - 25 ps
   * - ``win_valid``, ``win_kind``, ``win_venue``, ``win_record``, ``rcv_credit``, ``lat_valid``,
       ``lat_venue``, ``lat_data``, ``ring_out_valid``, ``ring_out_data``, ``event_*``
     - out
     - 490 ps
     - 49%
     - 0 ps
   * - ``scan_in``, ``scan_enable``, ``test_mode``
     - in
     - half the period
     - 50%
     - 10 ps
   * - ``scan_out``
     - out
     - half the period
     - 50%
     - 0 ps

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF. A feed reaches the die edge
400 ps after the clock (the specification's budget), so the 670 ps at the partition pin leave
270 ps for the strip buffer and the flight down to the partition's north edge. The F1 registers
stand under the feed pins. These are the initial budgets. They are rebudgeted once from flat
timing of both levels on extracted parasitics, after which the partition constraint set stays
unchanged.

The rebudget gives each port group one budget for all four instances, both corners and both
modes. For each check, flat timing yields two needs. The top's need is the latest arrival at the
group's pins, or for an output the longest time from a pin to the capture edge at the hub's
register less the setup uncertainty. The partition's need is the budget at which its own worst
path through those pins has no slack left. What lies between them is the slack that the flat
paths keep, and each side gets its own need plus half of it, rounded to 5 ps with a tie going to
the top. The minimum budgets are split in the same way between the top's earliest arrival and the
partition's hold need. An even split gives the largest margin that both sides can keep at once,
and neither side's need is firmer than the other's, since both layouts are still being repaired.
The floor of each side is the clock uncertainty of the check rounded up to 5 ps, which is 30 ps
for setup and 10 ps for hold. A group whose remaining slack is less than twice the floor still
gets the even split, and it is listed as below the floor.

Where the two needs overlap, no budget leaves both sides a margin. That happens when the flat
slack is negative in any instance, and also when every instance passes but different pins set the
two needs. Such a budget stays at its initial value, because that is what both sides were built
against, and the side that misses it must gain the difference. The run records' table of
partition port budgets from flat timing gives every group's budgets before and after, the
deciding instances, each instance's worst flat slack and each side's margin, and it names what
each side must gain where no budget closes.

The rebudget was made from flat timing of the partition's fourth layout in the top whose hub had
been brought to the partitions' mean clock arrival (``make flat-timing
FLAT_BUILD=build/flat_timing_r8``). Every maximum and the minimum of the partition's outputs
closed, and the partition's SDC and its sign-off configuration took those budgets. The minimum of
every input group stays at its initial value, since the top delivers data to the partition's
pins up to 14 ps before the partition's hold need at the fast corner, which the top's own timing
with the partition's Liberty views does not show. The top must gain that delay on its side.

Verification
------------

Every simulation and the sign-off configuration use the project's own model of the SRAM
(``tb/models/fakeram_256x128.v``). A write overwrites the slot, and the read data is unknown in
every cycle after a cycle without a read, so read data is used only in the cycle after a read. The
kit's model ORs a write into the old contents, which a four-state run would read as unknown keys
(R15).

The self-checking top-level testbench is written from the interface specification against a
transaction-level reference model, by an engineer other than the RTL's authors. It checks that
every record that completes on a feed line is delivered on ``out_*``, delivered on ``late_*``, or
counted as a duplicate or drop exactly once, that ``out_*`` never goes back in key, that gap
markers report exactly the numbers never delivered in order, and that no control output is
unknown after reset.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``workload``
     - all sixteen venues at one record per 16 cycles with A/B copies at small skews, ``out_ready``
       high, prints ``FIGURE records_per_kilocycle`` (limit at least 1000) and gives the activity
       for power
   * - ``idle_latency``
     - a record whose key is already at or below every other venue's offer, prints ``FIGURE
       idle_latency_cycles`` (limit at most 13)
   * - ``ab_skew``
     - A/B skew of 0, 1 and 2 beats both ways, one line missing (R1), line B's record beside a
       venue's first record and beside a skip (``first_record_pairs``, ``skip_pairs``)
   * - ``gaps``
     - release after ``GAP_WAIT``, recoveries before, in and after the release cycle, several gaps,
       repeated recoveries, the late stream (R2, R3), a record beyond the window on line B
       that skips once line A's duplicates have drained (``line_b_waits``), a late record
       dropped at its occupied late register while a release runs (``late_drop_in_release``), and
       the recovery of an empty slot behind the head while a record waits beyond the window and is
       tried again in idle cycles, which must merge (``recovery_beside_waiting``)
   * - ``overflow``
     - a record beyond the window, a start far from the reset head, a full window (R4), a record
       that completes behind a waiting record on its line, dropped and reported as a gap
       (``line_drop_choice``), a lone second beat on both lines in every cycle
       (``lone_second_beats``)
   * - ``bursts``
     - same-timestamp bursts from one venue at full rate, equal timestamps across venues (R5),
       64 recovered records for one partition back to back (``recovery_burst``)
   * - ``backpressure``
     - random ``out_ready`` and ``late_ready``
   * - ``ring``
     - every register, error responses, the time base set late and written backwards, counters
       with a clear meeting an event (R8), and each kind of four venues cleared in turn with all
       four counters read after each clear (``counter_clears``)
   * - ``resets_core``
     - ``rst_n`` alone in mid-traffic and at its minimum length, a feed beat at edges 7 and 8, a
       recovery in the first cycle of ``recovery_ready``, ``rst_n`` during a ring transfer and
       while a ring response is due (``response_cut_by_reset``), ``rst_n`` while a recovered record
       waits in one venue of each partition and the recovery channels hold ``recovery_ready`` low
       (``recovery_buffers_reset``)
   * - ``resets_ring``
     - ``ring_rst_n`` alone in mid-transfer and at its minimum length, both resets together, the
       assertion swept over each cycle of a ring transfer
   * - ``review``
     - the second review's cases S1 to S4, case c with all twenty late records, the late bursts
       of one partition within and one record beyond the stated sizes (``late_partition_burst``,
       ``late_burst_beyond``), and four partitions bursting at once with ``late_ready`` low
       (``late_shared_burst``)
   * - ``random``
     - a randomized mix of losses, recoveries, skews, bursts and backpressure

The project's own scripts add a scan shift simulation through every chain, a short four-state
simulation (Icarus) in which no control output is unknown after reset, flat timing across both
levels with extracted parasitics, and a check of the placed design against the floorplan and scan
targets (utilization, channel density, keep-outs, pin sides, macro orientation, chains, routing
layers).

Two small Murphi models check the protocol, and ``make model`` runs them outside CI with rumur,
each within five minutes. The first models the venue protocol at a window of four slots
(lines A and B, recovery, the gap timer, the watermark and the late stream), with an error on any
message that a state does not expect. It checks order, delivery or report of every number exactly
once, and freedom from deadlock. The second models the leaf pipeline and one tree node across the
credit crossing, cycle by cycle, with all its tables and only the stalls and bypasses given here. It
checks slot ownership, data, order, exactly-once delivery, and that four credits sustain one entry a
cycle without deadlock. Each counterexample becomes a bench case.

These runs are made on the full design. Sign-off has run whole on the routed partition; the
runs and their results are in the run records.

RTL freeze
----------

The RTL is frozen at commit afcaec1. After the freeze, an RTL change needs a reason from a report,
a review or a failing test, a bench case that fails without it, and a new layout of each level
that it touches.
