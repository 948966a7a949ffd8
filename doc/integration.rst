Integration notes
=================

``ctr_top`` is a hardened block that merges the sixteen exchange feeds of the market-data
appliance into one record stream ordered by exchange timestamp. It takes lines A and B of each
venue from the MAC blocks at the die's north and south edges and a recovery stream, and it gives
the merged stream on ``out_*`` and the records that missed the merge on ``late_*``. It is
configured through a 48-bit register ring on its own clock. Inside, four copies of the partition
``ctr_partition`` stand around a vertical spine, and the hub fills the partitions' notches around
block center. Ports, packets and registers are specified in the interface specification, and the
construction in the plan.

The block is not signed off. What is open is listed under Estimates and open items.

Hand-off views
--------------

``make views BLOCK=ctr_top`` writes the views from the top's final database into the build
folder's ``views``, after ``make views BLOCK=ctr_partition`` has written the partition's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``ctr_top.gds``
     - the full layout, with the four partitions merged. The SRAMs are empty cells, as the kit
       has no layout for them.
   * - ``ctr_top.lef``
     - abstract: outline, signal pins, the supply pins on M9, M1 to M7 obstructed over the whole
       die, M8 and M9 obstructed along the block's supply straps
   * - ``ctr_top_slow.lib``, ``ctr_top_typical.lib``, ``ctr_top_fast.lib``
     - timing views at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``ctr_top.v``, ``ctr_partition.v``
     - netlists of the top and of the partition, which the top instantiates four times
   * - ``ctr_top_CORNER.spef``, ``ctr_partition_CORNER.spef``
     - parasitics at each corner. The partition's file is read once for each instance.
   * - ``ctr_top_func.sdc``, ``ctr_top_shift.sdc``
     - the block's constraints in each mode, as sign-off reads them
   * - ``ctr_top_slow.clock``, ``ctr_top_typical.clock``, ``ctr_top_fast.clock``
     - the mean arrival of each clock at the block's registers, one line a clock: clock name,
       arrival in ps and register count
   * - ``ctr_top_view.sdc``
     - the constraints that the Liberty views are written with, the block's own without the port
       driver

Each Liberty view is written in a session that holds its corner alone, since with several corners
loaded the fast view gets the slow clock-to-output. The views are written from the block's
constraints without their port driver, which the chip's own drivers replace, and with
``scan_enable`` and ``test_mode`` free, so the scan ports carry arcs. The target fails unless
every clock-to-output arc is faster at typical than at slow and faster at fast than at typical.
The kit has one set of extraction rules, so the SPEF files of the three corners carry the same
parasitics. The LEF ends with the outline on the OVERLAP layer, which the kit's technology LEF
does not define, so a reader may drop it with a warning (ODB-0176).

The top's views were written from the top that was started early on the partition's
global-route abstract, after its second ECO round (runs/top_closing.rst, section Second ECO round
on the top, attempt B). The partition's views, which the top's views carry, were written from the
signed-off partition (runs/eco_estimates.rst, section Further rounds). The partition's LEF keeps
the L on every obstruction layer, and the target stops if the final database gives a rectangular
outline.

Outline and pins
----------------

The partition outline is 216.0 x 138.24 um with a 138.24 x 43.2 um notch at its south-east
corner (the plan, section Floorplan). The top's die is 2 x 216.0 + 10.368 = 442.368 um wide and
2 x 138.24 + 2 x 8.64 = 293.76 um high, 129,950 um2, which is the size that the views' LEF gives.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - edge
     - ports
     - layer
   * - north
     - ``feed_a_*`` and ``feed_b_*`` of venues 0 to 7, 132 pins a venue
     - M5
   * - south, outer parts
     - ``feed_a_*`` and ``feed_b_*`` of venues 8 to 15
     - M5
   * - south, center
     - from west to east: ``scan_in``, ``test_mode``, ``scan_enable``, ``recovery_*``,
       ``out_*``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``, ``late_*``, ``scan_out`` (453 pins)
     - M5, M7
   * - west, east
     - none
     -

Each feed port sits on the die edge over the partition pin that it feeds, so a venue's MAC block
stands above or below that venue's pins. The views' LEF places them as follows, from the first
pin center to the last in um from the die's west edge. The eastern partitions are mirrored, so
their venues run from east to west.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - venue (span)
   * - north
     - 0 (18.8 to 47.0), 1 (47.2 to 75.3), 2 (113.1 to 154.9), 3 (155.3 to 197.1),
       7 (245.3 to 287.1), 6 (287.4 to 329.3), 5 (367.0 to 395.2), 4 (395.4 to 423.5)
   * - south
     - 8 to 11 as 0 to 3, and 15, 14, 13, 12 as 7, 6, 5, 4

The 453 ports of the south center span 198.2 to 244.2 um, centered on the die's vertical center line
at 221.184 um, with ``clk`` at 221.16 um. The consumer of the output streams, the recovery source,
the source of ring requests and the tester connect there. The block buffers every port inside its
8.64 um strips along the north and south edges.

Placement rules
---------------

- The block is built and routed in R0. MX keeps every row, site and track, because the height is
  a whole number of 8.64 um steps, and the LEF allows it (``SYMMETRY X``). MY and R180 are not
  allowed, because the width is no whole number of M9 pitches (0.080 um).
- The origin lies on the 8.64 um grid, the common multiple of the 0.054 um site, the 0.270 um row
  and every routing pitch. The block lays its M4 to M7 tracks at half-pitch offsets, and the
  chip's tracks must do the same, so that every pin lands on a chip track.
- No chip cell or wire may lie over the block on M1 to M7, which the LEF obstructs over the whole
  die. M8 and M9 over the block carry the block's supply straps.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its M8 straps run east to west in pairs every
8.64 um, 1.2 um wide, ``VDD`` 2.3 to 3.5 um and ``VSS`` 4.3 to 5.5 um above each multiple of
8.64 um. They belong to the block and end short of its west and east edges. The M9 straps run
north to south in ``VSS`` and ``VDD`` pairs every 17.28 um, 1.6 um wide and 1.6 um apart, over
the full height less 0.53 um at each end. They are the block's supply pins. The chip's grid joins
them from above through V9, or lays its own M9 straps over them at the same positions.

The specification allows a static IR drop of 3% on each rail inside the block, counted from its
M9 pins, and splits it into 1.0% for the partitions and 2.0% for the top. The drop from the chip's
supply to those pins is the chip's own and comes on top of the 3%. The block's figures hold every
M9 strap at the supply along its length, so a chip grid that feeds the straps at fewer points
adds the drop along them to its own. The drops of the two levels add, to at most
0.43% + 0.59% = 1.02% in the runs below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - level
     - static drop
     - run
   * - partition
     - 0.35% ``VDD``, 0.43% ``VSS``
     - whole sign-off run, runs/top_closing.rst (section Whole sign-off run)
   * - top, after its second ECO round
     - 0.585% ``VDD``, 0.586% ``VSS``
     - whole sign-off run, runs/top_closing.rst (section Whole sign-off run)

At the testbench workload's activity and the typical corner, sign-off puts the block's power at
163.5 mW, of which each partition counts with the 37.43 mW of its own run and the top's own cells
take 13.8 mW (runs/top_closing.rst, section Whole sign-off run). The partition's figures count
3 mW for each of its four SRAMs, so the partitions' share of the top's drop is an estimate.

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

The two clocks are asynchronous in ``func``, and the only crossing is the ring master's handshake
in the hub. The block is timed with 30 ps of setup and 8 ps of hold uncertainty on both clocks,
and 5% on-chip variation. Both clock pins are at the middle of the south edge. ``clk`` runs up
the spine to the hub, the partitions' clock pins are driven from the port through their own
buffers, and the hub's tree is delayed to meet the partitions' registers.

The block's port budgets count from the mean arrival of each clock at the block's registers,
which the views' clock files give. These figures are the block's insertion delay.

.. list-table:: Mean clock arrival at the block's registers in ps (the views' clock files)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``ring_clk``
   * - slow
     - 463.2
     - 86.8
   * - typical
     - 362.1
     - 67.5
   * - fast
     - 303.5
     - 56.7

The Liberty views also carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both
clock pins.

.. list-table:: Clock tree path arcs in ps, rise / fall (the views' Liberty files)
   :header-rows: 1

   * - clock
     - arc
     - slow
     - typical
     - fast
   * - ``clk``
     - min
     - 407.95 / 237.74
     - 319.38 / 343.22
     - 261.61 / 270.05
   * - ``clk``
     - max
     - 244.44 / 568.31
     - 203.08 / 216.26
     - 178.60 / 188.84
   * - ``ring_clk``
     - min
     - 83.07 / 94.64
     - 64.37 / 68.76
     - 53.84 / 55.54
   * - ``ring_clk``
     - max
     - 91.83 / 103.20
     - 71.87 / 76.47
     - 60.85 / 62.91

The ``clk`` arcs are inconsistent: at every corner the min arc's rise value is above the max arc's.
They must not be used as the insertion delay until the cause is found. One candidate, not confirmed:
a public copy of OpenSTA's model writer sums, for the sink that it picks on latency, the arrival at
a macro's clock pin and the macro's own clock tree, with a note that the pin arrival alone can fall
below the other bound, and here the sinks of ``clk`` include the four partitions' clock pins. The
fast max rise value, 178.60 ps, lies close to the arrival at those pins at FF (153.5 to 172.0 ps,
early, read on the same database), but the slow values have not been matched. The ``ring_clk`` arcs
are consistent, and their rise values bracket the mean arrival at every corner.

Resets
------

Every register behind the reset synchronizers resets synchronously, so both clocks must run while
the resets are asserted. Both resets assert at once and are released through a synchronizer of
their own clock in the hub. The ring master also keeps a copy of ``rst_n`` on ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - reset
     - clock
     - minimum length
     - scope
   * - ``rst_n``
     - ``clk``
     - 64 cycles
     - every ``clk`` register of the hub and the partitions
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles
     - the ring master's ``ring_clk`` side

At power-up:

1. Start ``clk`` and ``ring_clk`` with ``rst_n`` and ``ring_rst_n`` low.
2. Once both clocks are stable, hold the resets low for at least their minimum lengths.
3. Release them in either order. Start the feeds at the ninth rising edge of ``clk`` after
   ``rst_n`` is released, because a beat at the eighth is taken only when the release meets the
   synchronizer's recovery time before the first. ``recovery_ready`` stays low until the eighth
   edge at the earliest.
4. Write the time base through the ring (``TIME_LO``, then ``TIME_HI``). Until then a venue
   without a record offers a watermark at time zero, so records leave only while every venue
   holds one.
5. Write ``BOUND`` and ``GAP_WAIT`` of each venue if the reset values (1000 ns, 1000 cycles) do not
   suit the feeds.

What a reset of one domain alone does is given in the interface specification, section Resets.
In ``test_mode`` the synchronizers of ``rst_n`` on ``clk`` and of ``ring_rst_n`` are bypassed and both
resets act directly. The ring master's copy of ``rst_n`` on ``ring_clk`` keeps its synchronizer.

Port budgets
------------

The budgets count from the mean arrival of the clock at the block's registers. The Liberty views
carry them from the clock pins, with the mean arrival given under Clocks. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driving it and 5 fF of load, and a weaker driver or a heavier load needs a
buffer outside the block. Delays are the external delay in ns, least to most, on the clock named.

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 23 23

   * - ports
     - clock
     - dir
     - ``func``
     - ``shift``
   * - ``feed_a_*``, ``feed_b_*``
     - ``clk``
     - in
     - 0 to 0.40
     - 0 to 0.40
   * - ``recovery_valid``, ``recovery_last``, ``recovery_venue``, ``recovery_data``
     - ``clk``
     - in
     - 0 to 0.50
     - 0 to 0.50
   * - ``recovery_ready``
     - ``clk``
     - out
     - 0 to 0.50
     - 0 to 0.50
   * - ``out_ready``, ``late_ready``
     - ``clk``
     - in
     - 0 to 0.55
     - 0 to 0.55
   * - ``out_valid``, ``out_gap``, ``out_venue``, ``out_record``, ``late_valid``,
       ``late_last``, ``late_venue``, ``late_data``
     - ``clk``
     - out
     - 0 to 0.55
     - 0 to 0.55
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - in
     - 0 to 4.5
     - 0 to 4.5
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - out
     - 0 to 4.5
     - 0 to 4.5
   * - ``scan_in``, ``scan_enable``
     - ``clk``
     - in
     - 0 to 0.20
     - 0 to 5.0
   * - ``scan_out``
     - ``clk``
     - out
     - 0 to 0.20
     - 0 to 5.0
   * - ``test_mode``, ``rst_n``
     - ``clk``
     - in
     - 0 to 0.50
     - 0 to 5.0
   * - ``ring_rst_n``
     - ``ring_clk``
     - in
     - 0 to 5.0
     - 0 to 5.0

An input delay of 0 to 0.40 ns means that the data may change at the clock edge and must be
stable 0.40 ns after it. An output delay of 0.55 ns leaves 0.55 ns of the cycle to the path
beyond the port, since the consumer of ``out_*`` and ``late_*`` sits across the die. Outside
``test_mode`` the resets are asynchronous, and their paths to the synchronizers are bounded at
1 ns past the input delay, with no hold check.

Scan and test controls
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - port
     - use
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36 chains. Bits 3:0 are the top's own four, bits 4 to 35 eight for each partition in the
       order nw, ne, sw, se.
   * - ``scan_enable``
     - high to shift. It also opens every clock gate during shift.
   * - ``test_mode``
     - high in test. It bypasses the reset synchronizers on ``clk`` and of ``ring_rst_n``.

Scan shifts at 100 MHz with ``scan_enable`` and ``test_mode`` high, and in ``func`` both are held
low. ``scan_enable`` and ``test_mode`` must change only between patterns, at an edge of the shift
clock. The flow times their paths with a multicycle of 10 ``clk`` cycles (9 for hold), and toward
``ring_clk`` with a bound of 10 ns, which holds only for a control that changes at that rate.
Sign-off holds both at their mode's values.

Each partition stitches its 11,729 scan flops into eight chains of at most 1,467 flops, and the
project's shift simulation passed all eight on the signed-off partition of the RTL of afcaec1
(runs/rtl_faults.rst). The project's shift simulation passed all 36 chains of the
first routed top (runs/top_signoff.rst), and no run of it on the layout behind the views is
recorded. The scan flops have only an inverted output, so a chain may invert its data between input
and output. A chain that passes from one clock domain to the other does so through a lockup latch,
which assumes that the tester drives ``clk`` and ``ring_clk`` from one source, in phase, during
shift.

Register ring
-------------

The ring carries one request at a time on ``ring_clk``. Its packet, the hub's registers at stop 0
and each partition's at stops 1 to 4, with their addresses, access and reset values, are given in
the interface specification, section Register ring. A response comes at most 16 ``ring_clk``
cycles after its request, and a request sent before it is ignored. Any request while the core is
in reset gets an error response.

.. list-table:: Setting the time base
   :header-rows: 1
   :widths: 10 25 65

   * - step
     - ``ring_in_data[47:32]``
     - request
   * - 1
     - ``16'h4000``
     - write ``TIME_LO`` of the hub, data bits 31:0 of the new time
   * - 2
     - ``16'h4001``
     - write ``TIME_HI``, data bits 15:0 the time's bits 47:32, which loads all 48 bits at once
   * - 3
     - ``16'h2002``
     - read ``STATUS``, bit 0 of the response is 1

Estimates and open items
------------------------

- The SRAM ``fakeram_256x128`` has only a typical timing view, derated by 10% at every corner, and
  a generated abstract. Every timing figure through an SRAM is an estimate, the GDS holds the
  SRAMs as empty cells, and the partition's power and IR figures rest on the assumed 3 mW for each
  SRAM.
- The ``clk`` clock tree path arcs of the Liberty views read min above max (see Clocks). The mean
  arrival from the clock files stands as the insertion delay until the cause is found.
- On the top after its first and second ECO rounds, sign-off's DRC reads 10 M5.S.2 markers (minimum end-to-end
  spacing of M5, 40 nm) on the 270 of 1,350 windows that it draws, in pairs on the south-west and
  south-east partitions' notch edges at y 103.44 um. Each lies between the tip of one of the
  partition's M5 pins on its notch edge and one of its M5 supply straps, which stops 7 nm beyond the
  pin. The partition has four such pins (``rcv_data[12]``, ``lat_data[34]``, ``lat_data[47]`` and
  ``lat_data[124]``), so every instance carries them. The flow's pin placement now keeps a pin's
  length and 0.1 um clear of a supply wire, but neither level has been built again with it, so the
  partition in the views still has these pins (runs/top_closing.rst, section The top's DRC after its
  first round).
- The Liberty views model each partition by its own view. Flat timing of both levels after the
  top's second ECO round misses hold at the fast corner by 2.0 ps on one path, from the hub's
  ``lat_credit`` register into the north-west partition, which the top's own timing with the
  partition's views reads at +15.3 ps (runs/top_closing.rst, section Second ECO round on the top,
  attempt B). Hold at the chip is therefore best checked flat, with the netlists and SPEF.
- The kit has no antenna rules, and the abstract carries no antenna values.
- MX placement has not been built or checked.
- The block is not signed off. The partition passes its whole sign-off run (runs/eco_estimates.rst,
  section Further rounds). The top's whole sign-off run on the layout behind the views passes 26
  checks and misses on the DRC markers above and on sign-off's placement padding and macro overlap
  checks, which read each partition's bounding box (runs/top_closing.rst, section Whole sign-off
  run).
