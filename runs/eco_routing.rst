ECO repair on the routed blocks
===============================

The ECO stage reads the detailed-routed database, times it with per-corner parasitics extracted
in a session of its own, repairs slew, setup and hold, legalizes the new and changed cells,
destroys the wires of every net that they touch and routes those nets again. Both levels were
run from copies of their routed databases with ``ECO_REPAIR=1``: the partition from
``5_2_detail.odb`` of the routed partition (``runs/partition_route.rst``), the top from the
corrected grid's routing (the last section of ``runs/top_route.rst``).

Partition: legalization
-----------------------

The first repair round inserted 215 hold buffers, 35 buffers to split loads and 6 for slew, and
resized 270 cells (83 to a larger size, 187 to a faster Vt). All cells that existed before the
repair were then locked for ``detailed_placement``, the resized ones included, so a cell that
grew stayed where it stood, over its neighbour. On that database ``check_placement`` reads::

   [WARNING DPL-0005] Overlap check failed (30).
   [WARNING DPL-0011] Padding check failed (30).

No router can clear overlapping cells. Only cells whose master and location are both unchanged
are locked now, so the legalizer moved 476 cells (the 256 new ones and 220 of the resized
ones), at most 15.8 um, and ``check_placement`` on the stage's output passes.

Global routes on a database read from disk
------------------------------------------

The top's repair stopped in its first setup pass::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39154_/Y' and net
   'u_hub.core_rst_n' at grid (218595, 6555): found route to 1 pins, expected 2

The net runs from the south strip up the spine on M7, and its guides reach both loads. The
segments that the global router holds after ``global_route -start_incremental`` on the
database read from disk were written out with ``grt::write_segments``: the file was empty. The
incremental router does not load the guides, so the resizer saw every net without a route and
found only the load in the driver's gcell (``hold9725/A`` there, ``place6753/A`` 115 um up the
spine). The partition showed the same as 195 warnings ``RSZ-0075 makeBufferedNet failed``.
``grt::have_routes`` loads the guides from the database, after which the segment file holds
the net's whole route, and the stage now calls it first and stops if the database has no
guides. The top's repair then passed setup and hold. The partition still gives RSZ-0075
warnings (361), on drivers whose trees the resizer builds on nets it has just changed, and its
repair reached the same slack as before.

Top: hold repair
----------------

At the top, the resizer's hold repair made one pass over 2,776 endpoints and stopped at -52.2 ps
at the fast corner (RSZ-0064), and a second call gained nothing on the worst endpoint, nor did a
call with ``-allow_setup_violations`` (setup -246.5 ps, hold -52.2 ps). The worst endpoint,
``u_hub.u_late_merge.buffer[2].count[1]$_SDFF_PN0_/D``, has 582 ps of setup slack and no hold
buffer on its path, although the repair's debug output shows four inserted for it. The repair
backs out a buffer when its driver's slew rises by a fifth, and a net that the repair changes
goes from extracted to estimated parasitics, so on nets with a few picoseconds of slew most
buffers are backed out. The stage therefore puts ``BUFx2_ASAP7_75t_R`` in front of each endpoint
left below the margin, one at a time, while the endpoint keeps 30 ps of setup slack::

   [INFO FLW-0983] Inserted 1463 hold buffers at 1306 endpoints, 47 left below the margin.
   [INFO FLW-0985] repaired, before routing, slow: setup WNS -187.3 ps, hold WNS 8.0 ps
   [INFO FLW-0985] repaired, before routing, fast: setup WNS -140.3 ps, hold WNS -10.4 ps

Setup TNS went from -1,453 to -3,646 ps in that step, which has not been read. The extracted
parasitics also put the partitions' clock pins 77 ps earlier than global-route parasitics do
(``u_partition_sw/clk`` at 54.1 ps against 131.5 ps at the fast corner), which is most of the
hold that the top needs here.

The run then stopped after legalizing 3,235 cells::

   Error: eco.tcl, 207 invalid command name "_shape"

Line 207 was the first line of the search for wires over changed cells, which two earlier top
runs passed, and which passed again in a separate session after 587 inserted hold buffers. The
cause has not been found, so the top has no repaired database from this version and was not
routed.

Partition: detailed routing
---------------------------

PLACEHOLDER

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS slow (ps)
     - hold WNS slow (ps)
     - hold WNS fast (ps)
     - setup TNS (ps)
     - slew violations
   * - partition, routed, extracted
     - -63.5
     - -26.8
     - -20.0
     - -13,835
     - 132
   * - partition, repaired, before routing
     - -29.0
     - 18.5
     - 10.0
     - -320.5
     - 35
   * - top, routed, extracted
     - -185.7
     - -73.0
     - -80.9
     - -771.1
     - 94
   * - top, one hold repair call, before routing
     - -187.3
     - -29.6
     - -52.2
     - -1,453
     - 94
   * - top, with the hold buffers at the endpoints, before routing
     - -187.3
     - 8.0
     - -10.4
     - -3,646
     - 94

Not run
-------

PLACEHOLDER
