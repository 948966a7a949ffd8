Interface
=========

Lizardfish-CTR merges sixteen exchange feeds into one record stream ordered by exchange
timestamp. The block is ``ctr_top``. It holds four copies of the partition ``ctr_partition``,
each serving four venues, and the hub, which holds the root of the merge tree. This document
specifies what is seen at the ports and registers of both levels, in enough detail to verify
the block from it.

All times are in cycles of ``clk`` (1.0 ns) unless a ``ring_clk`` cycle is named. Every port
is sampled or driven on the rising edge of its clock.

Records
-------

A record is 128 bits.

=============  ======  ==========================================
field          bits    meaning
=============  ======  ==========================================
timestamp      127:80  exchange timestamp in ns
sequence       79:48   the venue's sequence number, wrapping at 2^32
payload        47:0    carried unchanged
=============  ======  ==========================================

The merge key of a record is ``{timestamp, venue[3:0]}``, 52 bits, compared as an unsigned
number. Within one venue the feed must carry timestamps that never decrease with the sequence
number. A record that breaks this rule is still delivered exactly once, but may go to the late
stream.

A gap marker reports sequence numbers that the venue released without a record. It travels
through the merge tree like a record and leaves on ``out_*`` with ``out_gap`` high.

=============  ======  ====================================================
field          bits    meaning
=============  ======  ====================================================
key time       127:80  the timestamp at which the marker is merged
first          79:48   first missing sequence number
count          47:16   number of consecutive missing numbers, at least 1
zero           15:0    zero
=============  ======  ====================================================

Top-level ports
---------------

======================  ====  =======  ==========================================================
port                    dir   width    meaning
======================  ====  =======  ==========================================================
clk                     in    1        core clock, 1.0 GHz in the functional mode
rst_n                   in    1        core reset, active low, asynchronous assertion
ring_clk                in    1        register ring clock, 100 MHz, asynchronous to clk
ring_rst_n              in    1        ring reset, active low, asynchronous assertion
feed_a_valid            in    16       line A beat valid, bit v for venue v
feed_a_last             in    16       line A beat is the second beat of a record
feed_a_data             in    1024     line A beat data, bits [64v+63:64v] for venue v
feed_b_valid            in    16       line B, as line A
feed_b_last             in    16       line B, as line A
feed_b_data             in    1024     line B, as line A
recovery_valid          in    1        recovery beat valid
recovery_last           in    1        second beat of a recovered record
recovery_venue          in    4        venue of the recovered record
recovery_data           in    64       recovery beat data
recovery_ready          out   1        recovery beat accepted when valid and ready are high
out_valid               out   1        output record valid
out_gap                 out   1        the output is a gap marker
out_venue               out   4        venue of the output record
out_record              out   128      output record or gap marker
out_ready               in    1        the consumer takes the output when valid and ready are high
late_valid              out   1        late beat valid
late_last               out   1        second beat of a late record
late_venue              out   4        venue of the late record
late_data               out   64       late beat data
late_ready              in    1        the consumer takes the beat when valid and ready are high
ring_in_valid           in    1        ring request valid, on ring_clk
ring_in_data            in    48       ring request packet, on ring_clk
ring_out_valid          out   1        ring response valid, on ring_clk
ring_out_data           out   48       ring response packet, on ring_clk
scan_enable             in    1        scan shift enable
test_mode               in    1        test mode, bypasses the reset synchronizers on clk
scan_in                 in    36       scan chain inputs
scan_out                out   36       scan chain outputs
======================  ====  =======  ==========================================================

Scan bits 3:0 are the top's own chains. Bits 4 to 35 are the partitions' chains, eight for each
partition in the order nw, ne, sw, se. In the functional mode ``scan_enable`` and ``test_mode``
are held low.

Feed lines
----------

Each venue has two lines, A and B, carrying the same records from two sources. A record is two
beats on one line. The first beat has ``last`` low and carries record bits 127:64. The second
beat has ``last`` high and carries bits 63:0. Idle cycles may separate the two beats, and the
next record may start in the cycle after a second beat, so one line completes at most one record
every two cycles. Lines have no ready signal.

A first beat that follows a first beat replaces it. A second beat with no first beat held is
discarded and counted as a drop.

Each venue keeps a window of 256 sequence numbers starting at its head, the next number to
deliver. A completed record is classified against the head, in the order that the records
complete. When lines A and B complete records in the same cycle, A is classified first.
A recovered record is classified as if it completed two cycles after its second transfer on
``recovery_*`` when the hub holds a credit for its partition (in the cycle of its second beat on
a partition's ``rcv_*``), after the lines' records of that cycle.

===================================  ========================================================
case                                 outcome
===================================  ========================================================
first record after reset             the head is set to its number and the record is taken,
                                     with no marker
in the window, slot empty            taken, and delivered in sequence order
in the window, slot already taken    duplicate, discarded and counted
behind the head, number released     sent to the late stream, and the release mark cleared
behind the head, otherwise           duplicate, discarded and counted
beyond the window                    waits (see below)
===================================  ========================================================

Two copies of one number are always resolved to one delivery, whatever their skew between the
lines. The first copy to be classified is taken and the other is a duplicate.

A record beyond the window (256 or more numbers ahead of the head, and less than 2^31 ahead) waits
in its line's holding register and makes the venue's gap timer expire at once, so open gaps are
released without waiting. When the venue's window holds no taken record, and no release is under
way, the head moves to the record's number minus 255 in one step, and one gap marker reports the
whole skipped range. The record is then taken. Records already in the venue's head queue do not
hold the skip back. While a record waits, its line can complete no further record. A record that
completes on that line while the holding register is occupied is dropped and counted, and its
number later appears as an ordinary gap. This holds also when the held record is found beyond the
window in the same cycle in which the next record completes: the held record stays and waits, and
the new one is dropped. The held record was classified first and has already made the venue release
its gaps, so it is kept, as a full register elsewhere in the block keeps its record and drops the
one arriving.

Delivery and gaps
-----------------

Taken records leave the window in sequence order, from the head. A gap is open while the head slot
is empty and a later slot is taken. The gap timer counts the cycles that a gap stays open. When the
count is at or above the venue's ``GAP_WAIT`` register, the venue releases the missing numbers up
to the next taken slot and emits one gap marker for them. A record that arrives for a number before
its release is taken as usual. A record that arrives for a released number goes to the late stream.

The release marks are kept for each slot together with bit 8 of the released number, so a mark
survives the reuse of its slot by the number 256 above. A mark is cleared by the first late copy of
its number, when the head passes the number 512 above it, or when the same slot is released again.
A late copy is taken only when the head is at most 512 above its number, and a copy that finds no
mark, or lies further behind, is discarded as a duplicate. When a skip releases more than 256
numbers, only the last 256 of them are marked.

Watermarks and the late stream
------------------------------

When a venue has no record to offer, it offers a watermark, a promise that it will offer no key
below it. With nothing pending in the venue, the watermark time is ``now - BOUND``, saturated at
zero, as seen two cycles after the partition receives ``time_now``. While any record of the venue
is pending, in flight or queued, the watermark stays at the time last offered. Until the time base
has been written after reset, a venue with no record to offer offers a watermark at time zero,
which holds back every record keyed above time zero.

Each venue keeps a floor, the highest key that it has offered, and never offers less. While a
gap is open the venue offers its floor, unchanged, until the gap is filled or released. This
keeps a retransmission that arrives inside ``GAP_WAIT`` in the merged stream. A gap marker is
keyed at the higher of the floor and the timestamp of the record that ends the gap.

A record whose key is below the floor when it reaches the head of its venue leaves on the late
stream instead of the merged stream, because the merged stream never goes back in time. So does
every record for a released number. The late stream carries each record in two beats with its
venue (first beat record bits 127:64, second beat bits 63:0), and the beats of one record are
never interleaved with another. The partition and the hub keep the order of one venue's late
records, and the late records of different venues may leave in any order.

Each venue holds one late record in its late register, which accepts the next late record in the
cycle in which the partition takes the present one. The partition takes one record a cycle from
its four late registers, round robin, and sends it whole to the hub's late queue, which holds 48
records for the whole block and drains onto ``late_*`` at one beat a cycle, one record every two
cycles. The queue never overflows, because every record sent to it is backed by a free entry (see
Partition ports). A late record is lost only at its venue's late register: one that finds the
register still occupied, and not taken in that cycle, is dropped and counted, and its number
keeps its release mark, so a retransmission can still deliver it.

.. list-table:: Late records taken without loss
   :header-rows: 1
   :widths: 36 12 52

   * - case
     - size
     - derivation
   * - burst from one partition at one record a cycle, ``late_ready`` low throughout
     - 36 records
     - the 32 entries that are free after reset and the partition's own four credits, which is
       48 less the twelve credits that the other partitions hold
   * - burst from one partition at one record a cycle, ``late_ready`` high
     - 68 records
     - the free count falls by one for each record and rises by one for each record drained, one
       every two cycles, so it lasts for about 64 records, and the partition's four credits add
       four more. The records after these are taken at the rate of ``late_*``.
   * - ``late_ready`` low during one venue's stream of one late record every two cycles
     - 64 cycles
     - one record is queued for every two stalled cycles, 32 records, which leaves four entries
       for the stream's records between the venue and the queue when the stall begins. Stalls
       add up, since such a stream leaves no spare rate to drain the queue.
   * - late records of several venues of one partition
     - one a cycle
     - each occupied late register is taken within four cycles, so a venue whose late records
       are at least four cycles apart loses none while the partition holds credits

When several partitions burst at once, they share the queue's entries and ``late_*``. Once the
free count reaches zero, each record drained returns one credit, to the partitions in turn, and
the late records that their venues cannot hold are dropped and counted.

Output
------

``out_*`` carries records and gap markers in nondecreasing key order. Records of equal timestamp
leave in venue order, and records of one venue leave in sequence order. A record or marker is
held on ``out_*`` until ``out_ready`` is high. With ``out_ready`` held high the block sustains one
record a cycle. Watermarks never appear on the ports.

Every record that completes on a feed line is, exactly once, delivered on ``out_*``, delivered
on ``late_*``, discarded as a duplicate, or dropped and counted. Every number that the window
passes is either delivered, reported by exactly one gap marker or, when its late record is dropped
at the late register, counted as a drop.

Latency
-------

A record whose key is at or below every other venue's offer when its last beat is sampled, with
no gap or earlier record pending in its venue, no record or gap marker of lower key still in the
merge tree, and ``out_ready`` high, is on ``out_*`` at most 13 cycles after its last beat is
sampled.

Recovery port
-------------

A recovered record is two consecutive transfers on ``recovery_*`` with the same venue, first
beat record bits 127:64 with ``recovery_last`` low, then bits 63:0 with ``recovery_last`` high.
Transfers of different records never interleave. ``recovery_ready`` may be low for any number of
cycles. A recovered record is classified in its venue like a feed record. A recovery for an
absent venue (a partition built with fewer than four venues) is dropped, counted in that venue's
``event_drop`` count, and its beat credits are returned.

A recovered record beyond the window waits in its venue. A later recovered record for that venue
waits behind it in the partition's recovery channel, and so does every recovered record for that
partition behind that one. Once a beat for that partition reaches the hub, ``recovery_ready``
stays low, so recovered records for the other partitions wait too.

Register ring
-------------

The ring carries one 48-bit packet at a time on ``ring_clk``. A request is a one-cycle
``ring_in_valid`` pulse. The response is a one-cycle ``ring_out_valid`` pulse, at most 16
``ring_clk`` cycles later. A request sampled before the ``ring_clk`` edge that raises
``ring_out_valid`` for the previous one is ignored and gets no response. One sampled at that edge
or later is served.

=======  ======  ===================================================================
field    bits    meaning
=======  ======  ===================================================================
op       47:45   1 read, 2 write, 5 read response, 6 write response, 7 error
stop     44:42   0 hub, 1 nw, 2 ne, 3 sw, 4 se
address  41:32   register address within the stop
data     31:0    write data, or read data in a read response
=======  ======  ===================================================================

A response carries the request's stop and address. A write response and an error response carry
the request's data.
An error response (op 7) answers a request with an unknown op, stop or address, a write to a
read-only register, and any request while the core is in reset. Requests are executed on
``clk``, in the order they are sent.

Hub registers (stop 0)

=========  ==========  ======  ===============================================================
address    name        access  meaning
=========  ==========  ======  ===============================================================
0x000      TIME_LO     RW      write: stage bits 31:0 of a new time. Read: now[31:0], and
                               capture now[47:32] for TIME_HI
0x001      TIME_HI     RW      write: load ``{data[15:0], staged bits}`` into the time base in
                               one cycle and mark the time valid. Read: the captured bits
0x002      STATUS      RO      bit 0: the time base has been written since reset
0x100+     EVENT       RW      event counter of venue v and kind k at 0x100 + 4v + k. Read:
                               the count. Write: clear
=========  ==========  ======  ===============================================================

The time base counts nanoseconds, one per ``clk`` cycle, and all four partitions see the same
value, two cycles after the hub. A time written backwards takes effect at once, but no venue
lowers its floor. Event kinds are 0 duplicate, 1 gap marker, 2 late record, 3 drop. Counters are
12 bits and saturate. When a clear and an event meet in one cycle, the clear wins and the event
is not counted.

Partition registers (stops 1 to 4), venue v at 16v + r

=======  ==========  ======  =====  ==========================================================
r        name        access  reset  meaning
=======  ==========  ======  =====  ==========================================================
0        BOUND       RW      1000   watermark bound in ns, 16 bits
1        GAP_WAIT    RW      1000   gap wait in cycles, 16 bits
2        HEAD        RO      0      next sequence number to deliver
3        STATUS      RO      0      bit 0 head set, bit 1 gap open, bit 2 record waiting
                                    beyond the window
4        FLOOR       RO      0      floor time, bits 31:0
=======  ==========  ======  =====  ==========================================================

A register write takes effect on ``clk`` when the packet reaches its stop. Against traffic in the
same cycle the order is free, since the change applies from the next classification or timer
step on. Address 0x040 (VENUES, read-only) gives the number of venues built. With ``VENUES`` at
3, the addresses of venue 3 are answered with an error response.

Resets
------

``rst_n`` resets every ``clk`` register of the hub and the partitions. It asserts at once and is
released through a two-stage synchronizer in the hub, then pipelined to the partitions. It must
be held low for at least 64 ``clk`` cycles, which covers the reset pipeline and lets the ring
master on ``ring_clk`` see it. Call the first rising edge of ``clk`` after its release edge 1.

- Feed beats sampled before edge 8 are ignored, and from edge 9 on they are taken. A beat at
  edge 8 is taken only when the release of ``rst_n`` meets the synchronizer's recovery time
  before edge 1.
- ``recovery_ready``, ``out_valid`` and ``late_valid`` are low from the assertion of ``rst_n``
  until edge 8 at the earliest.
- Registers take their reset values, the time base is marked not written, counters clear, and
  every window is empty with its head unset.
- A ring request that is in flight when ``rst_n`` asserts, and every request while the core is in
  reset, is answered with an error response.
- Requests sampled at the first two rising edges of ``ring_clk`` after the release of ``rst_n`` may
  be answered with an error response. From the third edge on they are served.

``ring_rst_n`` resets the ring master's ``ring_clk`` side only. It must be held low for at least
four ``ring_clk`` cycles. A request in flight is dropped without a response. Requests sampled
at the first two rising edges of ``ring_clk`` after the release are ignored, and from the third
edge on they are taken. Traffic on ``clk`` is not
disturbed, and a register write that reached the core before the reset still takes effect.

Both resets may be asserted together, in any order, from any state.

In ``test_mode`` the synchronizers of ``rst_n`` on ``clk`` and of ``ring_rst_n`` are bypassed, so both
resets act directly. The ring master's copy of ``rst_n`` on ``ring_clk`` keeps its synchronizer.

Partition ports
---------------

Every partition port is registered inside the partition, and its hub end is registered in the hub
with no register between. The exceptions are ``ring_in`` of sw and se, which are driven straight
from ``ring_out`` of ne and sw. A partition serves venues ``4p`` to ``4p+3``, and the hub adds
``p`` (nw 0, ne 1, sw 2, se 3) to the local venue.

==================  ====  ======  ===============================================================
port                dir   width   meaning
==================  ====  ======  ===============================================================
clk                 in    1       core clock
rst_n               in    1       synchronous reset from the hub, active low
scan_enable         in    1       scan shift enable
test_mode           in    1       test mode
scan_in, scan_out   in    8       eight scan chains (out)
feed_a_*            in            valid[3:0], last[3:0], data[255:0], local venues 0 to 3
feed_b_*            in            as feed_a_*
win_valid           out   1       an entry is sent this cycle
win_kind            out   2       0 watermark, 1 record, 2 gap marker
win_venue           out   2       local venue
win_record          out   128     record or marker, or a watermark's time in bits 127:80 with
                                  the other bits free
win_credit          in    1       one record credit returned
rcv_valid           in    1       recovery beat
rcv_last            in    1       second beat
rcv_venue           in    2       local venue
rcv_data            in    64      beat data
rcv_credit          out   1       one beat credit returned
lat_valid           out   1       a late record is sent this cycle
lat_venue           out   2       local venue
lat_data            out   128     whole late record
lat_credit          in    1       one record credit returned
time_valid          in    1       the time base has been written
time_now            in    48      time in ns
ring_in_valid       in    1       ring packet in, on clk
ring_in_data        in    48      ring packet
ring_out_valid      out   1       ring packet out, on clk
ring_out_data       out   48      ring packet
event_dup           out   4       one-cycle pulse per duplicate, by local venue
event_gap           out   4       one-cycle pulse per gap marker
event_late          out   4       one-cycle pulse per late record
event_drop          out   12      records dropped in the cycle, bits 3v+2:3v for local venue v
==================  ====  ======  ===============================================================

Records and gap markers on ``win_*`` need a credit. The partition starts with four after reset and
the hub returns one for each entry that it pops from its input queue. A watermark needs no credit,
and is sent in every cycle that no record is sent. The recovery channel uses four beat credits held
by the hub. At a partition's ``ring_in`` its own packets carry stop 0. A request for another stop
passes with its stop field decremented, and a packet whose op is neither read nor write passes
unchanged.

Each late record on ``lat_*`` needs a credit. The partition starts with four after reset and can
send one record a cycle. A record sent at edge n is captured by the hub at n+1 and written into
the late queue at n+2, where its credit can be returned on ``lat_credit``. The partition samples
the credit at n+3 and can send with it at n+4, so a credit is away for four cycles and four
credits sustain one record a cycle. Every record written into the late queue owes its partition
one credit. The hub keeps a free count, the 48 entries less the occupied ones, the
credits that the partitions hold or have in flight and the records on their way to the queue. It
is 32 after reset, falls by one for each credit returned and rises by one for each record drained
from the queue. In every cycle each partition that is owed a credit gets one while the count is
above zero. When the count is smaller than the number of partitions owed, the partitions are served
in turn, starting with the first one left without a credit in the previous such cycle. The count
never falls below zero, so the queue never overflows, and a partition never holds more than four
credits.
