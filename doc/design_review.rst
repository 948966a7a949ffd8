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
     - The watermark saturates at zero, every venue offers zero until the time base is written,
       and a floor never falls.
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
       mark was overwritten (two releases of one slot 256 numbers apart) is still lost.
     - bench run ``review``, case a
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
