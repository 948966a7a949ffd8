Top floorplan and placement
===========================

The top places the four partition copies as nw R0 (0, 146.88), ne MY (241.92, 146.88), sw MX
(0, 8.64) and se R180 (241.92, 8.64) on a die of 475.20 x 293.76 um, with an 8.64 um spine and
8.64 um strips along the north and south edges. All origins lie on the 0.192 um grid, and the
pins of all four copies land on the top's half-pitch tracks (``pin_access`` found no pin without
an access point). The spine's track count::

   [INFO FLW-0966] Spine of 8.64 um: 550 vertical tracks on M3, M5 and M7, 24 of them taken by supply wires, for 453 nets of the south end.

That leaves 526 free tracks for 453 nets, which holds only with M3. Counting M5 and M7 alone gives
315, and the rest would have to run on M7 over the partitions.

What each tool did with the L
-----------------------------

.. list-table::
   :header-rows: 1

   * - tool
     - what it did
   * - ``write_abstract_lef -bloat_occupied_layers``
     - ``SIZE 233.28 BY 138.24`` with ``RECT 0 0 233.28 138.24`` on every layer, so the notch was solid
   * - ``write_abstract_lef`` without bloat
     - an obstruction on the notch itself (``RECT 95.04 0 233.28 51.84``) on M1 to M7
   * - ``tapcell``
     - ``[INFO ODB-0303] The initial 1152 rows (6819840 sites) were cut with 4 shapes``, leaving no rows in the notches
   * - ``global_placement``
     - ``[INFO GPL-0017] Fixed instances area: 92529.200 um^2`` and ``[WARNING GPL-0302] Target density 0.5000 is too low``, the block's whole box counted as fixed
   * - ``detailed_placement``
     - ``DPL-0034 ... failed on the following 32 instances`` and ``[ERROR DPL-0036]``
   * - ``check_placement``
     - ``[WARNING DPL-0005] Overlap check failed (4). u_partition_nw (ctr_partition) overlaps u_hub.u_counters...`` then ``[ERROR DPL-0033]``
   * - ``pdngen``
     - rails and straps correct in the notches; ``[WARNING PDN-1041] Ignoring non-block cell for grid (partition)`` for a cover

The flow therefore writes its own abstract with obstructions over the L alone, cuts rows only
under each L, and switches the partitions to LEF class COVER while tap insertion, placement and
the clock tree run, restoring BLOCK afterwards and checking every cell against the L. With that,
34,861 cells were placed, 29,358 of them in the notches and none on a partition.

Timing
------

At placement, with placed-only partition views::

   func   slow setup WNS -76.0 ps, TNS -15011 ps   fast hold +17.2 ps
   shift  slow setup +734 ps                          fast hold +17.2 ps

All 350 failing endpoints start at ``late_ready`` (340) or ``out_ready`` (10), whose 550 ps input
budget leaves too little for the pop logic behind them. The hub's output stage was rebuilt: the
root and the ``out_*`` register are one unit whose record bits sit behind a clock gate, so
``out_ready`` reaches only that gate's enable and three flip-flops, and the late buffers keep their
entries in place behind a read pointer, so ``late_ready`` reaches one gate enable and three
flip-flops. A placement of the top with that RTL measured::

   late_ready (in) ... 143.9 slack (MET)
   out_ready (in) ... 155.7 slack (MET)

Its worst slack in the flow's view is -231 ps, all from ``test_mode`` and ``scan_enable``, which
the flow leaves free and sign-off holds by case analysis. The clock gate on the output record
loads with every record, against the plan's rule of gating only registers that load seldom. It is
kept because the alternative, registered candidates for the next output, costs about 133
flip-flops in a hub whose scan budget is nearly spent.

Not run: clock tree, routing, the top's scan stitching (the hub mixes ``clk`` and ``ring_clk`` and
the stitch script has no lockup latches yet), and sign-off's placement check, which reads every
notch cell as an overlap of the partition's bounding box.
