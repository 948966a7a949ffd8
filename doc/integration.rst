Integration notes
=================

``ctr_top`` is a hardened block that merges the sixteen exchange feeds of the market-data
appliance into one record stream ordered by exchange timestamp. It takes lines A and B of each
venue from the MAC blocks at the die's north and south edges and a recovery stream, and it gives
the merged stream on ``out_*`` and records that missed the merge on ``late_*``. It is configured
through a 48-bit register ring on its own clock. The block is planned at 476.928 x 293.76 um,
with 16 SRAMs. Its ports, packets and registers are specified in the interface specification, and
its construction in the plan.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the full layout of ``ctr_top`` with the four partitions and their SRAMs merged
   * - LEF
     - abstract of ``ctr_top``: outline, signal pins on the north and south edges, supply pins,
       obstructions
   * - Liberty
     - one view for each corner (SS 0.63 V 100 C, FF), each written in a session with only that
       corner loaded and from constraints without a driving cell, so the fast view carries the
       fast clock-to-output
   * - netlist
     - Verilog of ``ctr_top`` and of ``ctr_partition``
   * - SPEF
     - one for each corner and level, the partition's to be read once for each instance
   * - SDC
     - the top's constraints in the modes ``func`` and ``shift``, and the partition's set

The views are written by make from the routed databases of both levels. That make target does not
exist yet, and no view has been built.

Port budgets
------------

The budgets are the specification's limits. They count from the mean arrival of the clock at the
block's registers, not from the clock port, and the block's clock insertion delay is given in its
Liberty views. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driving it and 5 fF of load. A
weaker driver or a heavier load needs a buffer outside the block.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``feed_a_*``, ``feed_b_*``
     - ``clk``
     - 0 to 0.40 ns
     -
   * - ``recovery_valid``, ``recovery_last``, ``recovery_venue``, ``recovery_data``
     - ``clk``
     - 0 to 0.50 ns
     -
   * - ``recovery_ready``
     - ``clk``
     -
     - 0 to 0.50 ns
   * - ``out_ready``, ``late_ready``
     - ``clk``
     - 0 to 0.55 ns
     -
   * - ``out_valid``, ``out_gap``, ``out_venue``, ``out_record``, ``late_valid``,
       ``late_last``, ``late_venue``, ``late_data``
     - ``clk``
     -
     - 0 to 0.55 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 0 to 4.5 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 0 to 4.5 ns

An input delay of 0 to 0.40 ns means that the data may change at the clock edge and must be
stable 0.40 ns after it. An output delay of 0.55 ns leaves 0.55 ns of the cycle for the path
beyond the port, since the consumer of ``out_*`` and ``late_*`` sits across the die. ``rst_n``
and ``ring_rst_n`` are asynchronous to both clocks, except in ``test_mode``, where they act
directly and are timed with the scan ports by the hand-off SDC. ``scan_enable`` and ``test_mode``
are held low in ``func``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz

The two clocks are asynchronous in ``func``. ``ring_clk`` may have any phase and a small
frequency offset against ``clk``, and its only crossing is inside the hub. The block is timed with
30 ps of setup and 8 ps of hold uncertainty on both clocks. Both clock pins are at the south end of
the spine. The clock is carried up the spine to block center, from where its four flights to the
partitions are equal.

Reset sequence
--------------

Every register behind the reset synchronizers resets synchronously, so both clocks must run while
the resets are asserted. At power-up:

1. Start ``clk`` and ``ring_clk`` with ``rst_n`` and ``ring_rst_n`` low.
2. Once both clocks are stable, hold ``rst_n`` low for at least 64 ``clk`` cycles and
   ``ring_rst_n`` for at least four ``ring_clk`` cycles.
3. Release the two resets in either order. Feed beats are taken from the eighth rising edge of
   ``clk`` after ``rst_n`` is released, and ``recovery_ready`` stays low until then.
4. Write the time base through the ring (``TIME_LO``, then ``TIME_HI``). Until it is written,
   every venue offers a watermark of zero and nothing leaves on ``out_*``.
5. Write ``BOUND`` and ``GAP_WAIT`` of each venue if the reset values (1000 ns, 1000 cycles) do not
   suit the feeds.

Feeds may start before the time base is written, but each venue's window holds only 256
sequence numbers, so the time base is best written first. What a reset of one domain alone does
is given in the interface specification. In ``test_mode`` the synchronizers are bypassed and both
resets act directly.

Register ring
-------------

The ring carries one request at a time. A request is a one-cycle ``ring_in_valid`` pulse with
its packet on ``ring_in_data``. The response is a one-cycle ``ring_out_valid`` pulse at most 16
``ring_clk`` cycles later. The next request must wait for that response, since a request that
arrives earlier is ignored and gets no response. Requests are executed in the order they are sent.

.. list-table:: Setting the time base
   :header-rows: 1
   :widths: 10 25 65

   * - step
     - ``ring_in_data[47:32]``
     - request
   * - 1
     - ``16'h4000``
     - write ``TIME_LO`` of the hub (stop 0), data bits 31:0 of the new time
   * - 2
     - ``16'h4001``
     - write ``TIME_HI``, data bits 15:0 the time's bits 47:32, which loads all 48 bits at once
   * - 3
     - ``16'h2002``
     - read ``STATUS``, bit 0 of the read response is 1

A request with an unknown op, stop or address, a write to a read-only register, and any request
while the core is in reset are answered with an error response (op 7). A register write takes
effect when the packet reaches its stop.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the straps of the M8 and M9
mesh that covers the die, and the chip's grid joins them from above. The specification allows a
static IR drop of 3% on each rail inside the block, 1.0% in the partitions and 2.0% in the top,
measured from the block's supply pins. The chip's own drop to those pins comes on top. The
figures assume 3 mW for each SRAM (48 mW for the sixteen). The logic's power comes from the
sustained workload of the testbench and has not been measured yet.

Placement at the die edge
-------------------------

Feeds enter the partitions' outer edges straight from the die edge, so the MAC blocks stand at
the north and south edges, each above or below its venues' pins. The table gives the venues from
west to east, with the approximate span of each venue's 132 feed pins. The LEF gives the exact
pin positions.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - edge
     - partitions
     - venues from west to east (span in um from the die's west edge)
   * - north
     - nw, ne
     - 0 (19 to 39), 1 (39 to 59), 2 (96 to 117), 3 (117 to 137), 7 (185 to 205),
       6 (205 to 225), 5 (262 to 283), 4 (283 to 303)
   * - south
     - sw, se
     - 8 (19 to 39), 9 (39 to 59), 10 (96 to 117), 11 (117 to 137), 15 (185 to 205),
       14 (205 to 225), 13 (262 to 283), 12 (283 to 303)

All other ports (``out_*``, ``late_*``, ``recovery_*``, ``ring_*``, scan, clocks and resets) are
on the south edge at the foot of the spine, around the die's vertical center line. The consumer
of the output streams and the recovery source connect there.

Scan
----

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Bits 3:0 are the top's
own chains, and bits 4 to 35 are eight chains for each partition in the order nw, ne, sw, se. No
chain is longer than 1,500 flops. Scan shifts at 100 MHz with ``scan_enable`` and ``test_mode``
high, and in ``func`` both are held low. ``test_mode`` bypasses the reset synchronizers.

The scan flops have only an inverted output, so a chain may invert its data between input and
output. A chain that passes from one clock domain to the other does so through a lockup latch,
which assumes that the tester drives ``clk`` and ``ring_clk`` from one source in phase during
shift.

Known limits
------------

- Sign-off has not been run at any level yet, and the hand-off views are not built yet. The block
  is not signed off.
- The die size, the floorplan, the flop counts and the spine width are the plan's estimates. They
  are recounted from the first synthesis and the first top floorplan run.
- The SRAM has only a typical timing view, derated by 10% at every corner, so timing through the
  SRAMs is an estimate. IR-drop figures rest on the assumed 3 mW for each SRAM.
- The partition's port budgets are the initial ones. The single rebudget from flat timing has not
  been made.
- The late stream loses records in a burst that outruns a venue's one-record late register. They
  are counted as drops and keep their release marks, so a retransmission still delivers them.
- A number whose release mark is overwritten by a second release of its slot, 256 numbers later,
  is lost. Its late copy is discarded as a duplicate.
- The partition is planned with four venues, and every run uses that size. A build with
  ``VENUES`` at 3 is not tested.
