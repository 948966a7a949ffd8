Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. Each finding below was worked as a concrete case, and the plan was
changed where the case held. A second set of cases, found later by reading the plan, is listed
after the first. The last column names the test or run that covers the case. Where that test does
not exist yet, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Line A completes a number one cycle before line B. B is classified before the valid bit of
       A's copy is set, so both pass as new and the record leaves twice.
     - serious
     - The slot is claimed and the head moved in F2, in the cycle of classification, so the
       next record in F2 sees the claim.
     - bench run ``ab_skew``, pipeline model
   * - R2
     - A recovery of the head number waits behind a feed write while the gap timer releases that
       number. The write lands behind the head and the record is lost.
     - serious
     - The release is decided in F2 after the claim of the same cycle, so a claim of the head
       slot cancels the release, and a later copy finds the number released and goes late.
     - pipeline model, bench run ``gaps``
   * - R3
     - Gaps at 100 and 150 are released. A recovery of 100 falls outside a single kept range and
       is dropped, and a repeated recovery goes out twice.
     - serious
     - A release mark for every slot, set at release and cleared by the first late copy.
     - bench run ``gaps``, protocol model
   * - R4
     - A venue far ahead of its head (after losses or a late start) drops every record, and a
       full window drops a record without a marker.
     - serious
     - A record beyond the window expires the gap timer and waits. With nothing pending the head
       jumps to the number minus 255 with one marker for the whole range. A record that still
       finds no slot is counted and later reported as a gap.
     - bench run ``overflow``
   * - R5
     - With a two-entry head queue and one cycle of SRAM read latency, a venue holding the next
       keys feeds two records in three cycles.
     - serious
     - Three-entry head queue, read ahead while entries plus reads in flight are below three.
     - bench run ``bursts``
   * - R6
     - A record stamped above the other venues' watermarks waits for them, so a plain
       idle-latency run measures the bound, not the pipeline.
     - serious
     - The latency bound applies to a record already at or below every other venue's offer, and
       the idle-latency run builds that case.
     - bench run ``idle_latency``
   * - R7
     - Counters behind a clock gate enabled only by their load condition never see an edge in
       reset and return random values in gate-level simulation.
     - serious
     - The local reset forces every clock gate's enable. Valid and count bits are never gated.
     - gate-level simulation from random starts, four-state reset simulation
   * - R8
     - After reset the time base is zero and ``now - bound`` wraps, so every floor jumps to near
       2^48 and all later records go late.
     - serious
     - The watermark saturates at zero, a venue with no record offers a watermark at time zero
       until the time base is written, and a floor never falls.
     - bench run ``ring``
   * - R9
     - The far SRAM channel, closed by two SRAMs and the notch, would be 75% full at the first
       bounding box.
     - serious
     - Bounding box 155.52 x 146.88 um with a 95.04 x 60.48 um notch, SRAMs flush with both
       edges, 44 um channels, feed pins above each channel, and a channel density check.
     - first placement run, with the channel density in its record
   * - R10
     - The top's mesh drops 0.8 to 2.5% and a block's own grid about 0.2%, so a 2.0/1.0 split
       in favour of the partition is the wrong way round.
     - serious
     - 1.0% for the partition and 2.0% for the top.
     - not yet run (static IR drop at both levels)
   * - R11
     - The platform lays tracks a quarter pitch in, so mirrored copies put their pins half a
       pitch off the top's tracks.
     - serious
     - Both levels lay M4 to M7 tracks at half-pitch offsets, partition pins use M4 to M7 only,
       and partition origins lie on the 0.192 um grid.
     - floorplan check script; top floorplan run not yet made
   * - R12
     - The hub with 1,400 counter flops needs 1,533 flops a chain, over 1,500.
     - minor
     - Two late credits, counter widths from what is left under 5,600 flops, recount at the
       first synthesis.
     - scan chain report and scan shift simulation, not yet run
   * - R13
     - Feeds running west to east cannot cross the SRAMs on M5.
     - minor
     - Feed pins on the north edge above each channel.
     - floorplan check script (pin sides)
   * - R14
     - With three venues the absent leaf blocks its level-1 node, and recoveries for it hold
       their credits.
     - minor
     - The absent leaf offers a constant watermark at the top key, and its recoveries are
       dropped, counted and their credits returned.
     - not run; the design is built with four venues
   * - R15
     - The kit's SRAM model ORs writes into old contents and drives X when disabled, so a
       four-state run reads unknown keys.
     - minor
     - The project's own SRAM model (overwrite, X when not read) in every simulation.
     - every simulation; four-state reset simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A release mark is cleared when its slot is reused, so a number released just before a
       skip (266 reusing the slot of 10) is later dropped as a duplicate instead of going late.
     - serious
     - The mark keeps bit 8 of the released number and survives reuse. It is cleared by the
       first late copy and overwritten only by a new release of the same slot. A number whose
       mark was overwritten (two releases of one slot 256 numbers apart) is still lost. A late
       copy of the number 256 below clears no mark that its slot took in the copy's F2 cycle.
     - bench run ``review``, case a; bench run ``overflow``, case ``mark_reuse_probe``
   * - S2
     - With a bound shorter than the gap wait, the watermark passes a missing record while its
       gap timer runs, so an in-time retransmission goes late.
     - serious
     - While a gap is open the venue offers its floor unchanged, and markers are keyed at the
       higher of the floor and the timestamp of the record that ends the gap.
     - bench run ``review``, case b
   * - S3
     - A burst of late records from one line outruns the late channel and is lost without trace.
     - serious
     - A late record that finds the late register full is dropped, counted, and keeps its
       release mark, so a retransmission still delivers it. The burst itself is still lost from
       the late stream, so the fix is partial.
     - bench run ``review``, case c
   * - S4
     - A 48-bit time written in two parts is briefly wrong by 2^32 ns, and floors never come
       back.
     - serious
     - TIME_LO stages the low bits and TIME_HI loads all 48 bits in one cycle.
     - bench run ``review``, case d
   * - S5
     - Found by the protocol model: a copy 512 below a released number has the same slot and
       bit 8, so it matched the release mark and went late although it had been delivered.
     - serious
     - A late copy is taken only within 512 numbers behind the head.
     - protocol model cut ``venue_marks_as_written``, bench run ``review``, case e
   * - S6
     - Found by the pipeline model: a read-ahead that decides from the bitmap after the cycle's
       claim reads a slot one cycle before its record is written.
     - serious
     - The leaf forwards the F3 write to the head instead of reading the slot.
     - pipeline model cut ``leaf_read_next_bitmap``; no directed bench run yet

Late bursts
-----------

A late burst was worked through the late path as the plan and the interface specification give it.
Line A of a venue loses numbers 100 to 119, the gap timer releases them with one gap marker, and
line B then completes the same twenty records back to back, one every two cycles. Each is classified
behind the head on a released number and goes to the late stream. Edge 0 is the edge at which 100 is
classified. The case assumes that ``late_ready`` stays high, that no other venue sends late records,
and that the credit loop of ``lat_*`` takes four cycles like that of ``win_*``.

Present late path
~~~~~~~~~~~~~~~~~

The venue has one late register, the partition sends a record as two beats on ``lat_*`` with two
beat credits, and a credit comes back four cycles after it is spent. The register is taken to
accept a new record at the edge at which its second beat leaves, which is the favourable reading.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - 0
     - 100 is loaded into the late register
   * - 1, 2
     - both beats of 100 leave and spend both credits, 101 is loaded at 2
   * - 4
     - 102 finds 101 still waiting for a credit and is dropped
   * - 5, 6
     - the credits are back and 101 leaves, 103 is loaded at 6
   * - 4j + 4 (j = 0 to 8)
     - 102 + 2j is dropped
   * - 4j + 5, 4j + 6
     - 101 + 2j leaves
   * - 41, 42
     - 119 leaves

Eleven records leave on ``late_*`` and nine (102, 104 to 118) are dropped. If the register frees
one edge after the second beat, ten are dropped. The dropped numbers raise the venue's drop
counter and keep their release marks, but the gap marker has already reported them and no later
marker names them, so they are lost unless the source sends them again. A burst of 32 late
records at one a cycle from the four venues of a partition loses 20 of them, and during a
``late_ready`` stall each venue loses every late record beyond the one in its register.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Line B completes released numbers 100 to 119 one every two cycles. The partition's late
       channel carries one record every four cycles and the venue holds one, so nine are
       dropped after their gap was reported.
     - serious
     - Whole records on ``lat_*`` at one a cycle with four record credits, and a shared
       48-record late queue in the hub whose free entries back every credit (below). This
       replaces the partial fix of S3.
     - bench run ``review``: case c (all twenty late records), ``late_partition_burst`` (the
       burst and stall sizes of the budget table), ``late_burst_beyond`` (one record past the
       burst, dropped, counted and recovered) and ``late_shared_burst`` (four partitions at
       once with the free count at zero)

Corrected late path
~~~~~~~~~~~~~~~~~~~

Each venue keeps its one late register, which now accepts a new record in the cycle that the
partition takes the old one. In every cycle in which it holds a credit, the partition takes one
occupied late register, round robin, into its ``lat_*`` output register and sends the whole
record in one transfer. The hub captures each partition's transfer in its own register and
writes the captured records, up to four a cycle, into one late queue shared by the four
partitions. The queue holds 48 records of 132 bits (record and 4-bit venue) in four banks of 12
entries, interleaved by entry index, so the captured records are rotated by the tail and each
bank takes at most one write a cycle. ``late_*`` sends the head record as two beats, as now.
Within one cycle the order of different partitions' records in the queue is free, and the records
of one venue stay in classification order.

The hub keeps a count of free entries, 48 less the occupied entries, the credits that the
partitions hold or have in flight, and the records on their way to the queue. It is 32 after
reset, rises by one when a record's second beat is loaded into the ``late_*`` output register,
and falls by one for each credit returned. A write
into the queue owes its partition one credit. In each cycle every partition that is owed a credit
gets one on ``lat_credit`` while the count is above zero, round robin when it is short. The queue
therefore never overflows. A late record is lost only at its venue's late register, when that
register still holds an earlier record. It is then dropped, counted as a drop, and keeps its
release mark, as before.

.. list-table:: The case on the corrected path (record 100 + k, k = 0 to 19)
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - 2k
     - loaded into the venue's late register
   * - 2k + 1
     - taken into the partition's ``lat_*`` register, one credit spent
   * - 2k + 2
     - captured in the hub
   * - 2k + 3
     - written into the late queue, credit returned on ``lat_credit``
   * - 2k + 4
     - first beat in the ``late_*`` output register, credit captured in the partition
   * - 2k + 5
     - second beat loaded and the entry freed, the credit can be spent again
   * - 2k + 6
     - second beat taken

All twenty records leave, the last beat of 119 at edge 44. ``late_*`` carries a beat in every
cycle from edge 4, at most two credits are away and the queue holds at most one record. A stall
of 32 cycles in the middle of the case leaves 16 more records in the queue. Because one venue at
line rate uses all of ``late_*``, they stay there until the stream pauses.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - quantity
     - value
     - derivation
   * - ``late_*`` rate, whole block
     - 1 record in 2 cycles
     - one 64-bit beat a cycle, unchanged. One venue at line rate uses all of it.
   * - ``lat_*`` rate, each partition
     - 1 record a cycle
     - At one record in two cycles a 32-record burst would leave 16 records, about 2,100 bits,
       in the partition, which has 273 scan flops to spare under eight chains of 1,500 and
       about 870 um2 of cell area under its 52% target after the clock tree. At one a cycle
       the burst moves to the hub.
   * - credits for each partition
     - 4 records
     - round trip 4 cycles (send, hub capture, queue write and credit, partition credit
       register) times one record a cycle
   * - late queue depth
     - 48 records
     - 36 held for one partition plus 3 x 4 entries backing the idle partitions' credits, in
       four banks of 12
   * - burst from one partition, ``late_ready`` low throughout
     - 36 records
     - 48 - 12, nothing drained. The requirement of 32 leaves four in margin.
   * - burst from one partition, ``late_ready`` high
     - 72 records
     - the queue drains one record every two cycles, so a burst of B at one a cycle leaves
       about B / 2 queued, and 72 / 2 = 36
   * - ``late_ready`` stall during one venue's line-rate stream
     - 64 cycles
     - one record queued per two stalled cycles, 32 records, with four entries left for the
       records between the leaf and the queue when the stall begins. The stalls of one stream
       add up, since the stream leaves no spare rate to drain them.
   * - arrival pattern of a lossless burst
     - one a cycle
     - at most one new late record a cycle in the partition, so each waits one cycle in its
       late register. Late records of several venues classified in the same cycle are served
       round robin, each within four cycles, so a venue whose late records are at least four
       cycles apart loses none. A venue at line rate that meets other venues' late records in
       the same cycles can lose some, and they are counted.

Several partitions bursting at once share the 48 entries and ``late_*``. When the free count
reaches zero each partition gets one credit per record popped, round robin, and the late records
that their venues cannot hold are counted as drops.

If the write from the hub's capture registers into the queue cannot close in one cycle across
the hub, a second register lengthens the round trip to five cycles. The credits then become five
and the depth 36 + 3 x 5 = 51, rounded up to 52 in four banks of 13.

Ports and cost
~~~~~~~~~~~~~~

The top-level ports do not change, so the spine's count is unchanged. Three partition ports
change.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - port
     - dir
     - width
     - meaning
   * - ``lat_data``
     - out
     - 128
     - whole late record, bits 127:0 (was 64, one beat)
   * - ``lat_last``
     - out
     -
     - removed, since each transfer is one record
   * - ``lat_credit``
     - in
     - 1
     - one record credit returned. The partition holds four after reset (was two beat credits).

``lat_valid`` and ``lat_venue`` are unchanged. The partition gains 63 pins in the ``rcv_*`` and
``lat_*`` row on the notch's south-facing edge (138 to 201), and the hub 64 nets for each
partition inside the notches.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - item
     - level
     - flops
     - about
   * - ``lat_*`` register 68 to 131 bits, credit count of 3 bits
     - partition
     - +64 scan
     - 25 um2
   * - capture registers, 4 x 131, in place of the two-beat buffers (4 x 2 x 67)
     - hub
     - -12 scan
     - 0
   * - queue pointers, free count, owed counts
     - hub
     - +40 scan
     - 20 um2
   * - queue array, 48 x 132, with 48 clock gates
     - hub
     - +6,336 not scanned
     - 1,850 um2 of flops and 500 um2 of write and read selection

The array is left out of the scan chains like a register file and is written and read only
through scanned registers. Scanned, it would bring the top to about 11,800 scan flops against
four chains of 1,500. An SRAM would need a write every cycle and a read every two cycles, more
than one port serves, and would add a macro. The hub's cells grow from about 3,700 to about
6,100 um2 of the 24,600 um2 that it has. A queue for each partition would need four times the
array.

The interface specification (Watermarks and the late stream, Partition ports) and the plan (Venue
leaf, Partition-to-hub crossing, Hub, Flop and scan budget, and the partition pin table) are to be
changed to match. The pipeline model is to carry the credit rule as the invariant that occupied
entries, credits held or in flight, and records on their way to the queue never exceed 48.
