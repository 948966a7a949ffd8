Partition outline in the top's abstract
=======================================

The partition is an L, its 233.28 x 138.24 um rectangle less the 138.24 x 43.2 um notch in
which the hub's cells are placed at the top level. Its abstract for the top now states the L
twice. Every layer up to M6 is obstructed over the L alone and M7 keeps the partition's own
shapes inside it, as before, and the L is also given as two rectangles on the LEF OVERLAP
layer, which LEF 5.8 reserves for the real outline of a block that is not a rectangle::

    LAYER OVERLAP ;
      RECT 0.000 0.000 95.040 43.200 ;
      RECT 0.000 43.200 233.280 138.240 ;

The same procedure writes the partition's hand-off views and the top's early abstract, so both
carry the outline. Written from the routed partition, the abstract differs from the corrected
top's only in these three lines.

The kit's technology LEF has its OVERLAP layer commented out. OpenDB therefore drops the
rectangles when the top's netlist is linked, together with anything that follows them in the
obstruction section, which is why the outline comes last::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

A layer defined in the abstract itself is ignored, since the abstract is read as a library. The
top's tap hook therefore adds an OVERLAP layer to the database and reads the rectangles from the
abstract into the partition's master, and stops if the abstract has none::

    [INFO FLW-0958] ctr_partition takes its outline from 2 OVERLAP rectangles.

What each tool does with the outline
------------------------------------

Each tool was run on copies of the corrected top's databases (commit 06ea6e3) with the layer and
the rectangles added in the same session, the partitions left as blocks, and compared with the
partitions as covers.

.. list-table::
   :header-rows: 1

   * - tool
     - with the partitions as blocks and the outline
   * - ``tapcell``
     - cuts rows around each bounding box as without the outline (``[INFO ODB-0303] The initial
       1084 rows (2214592 sites) were cut with 4 shapes``), leaving no row in the notches and 456
       taps instead of 2,259
   * - ``global_placement``
     - counts the bounding boxes as fixed (``Fixed instances area: 130229.347 um^2`` against
       107,111.533 as covers, ``[WARNING GPL-0302] Target density 0.4000 is too low``) and left
       2,690 cells in the notches against 26,914 as covers (density 0.40, neither timing- nor
       routability-driven)
   * - ``detailed_placement``
     - reads the L: 28,328 cells legalized with a total displacement of 6,963.6 um, against 6,963.3
       um as covers
   * - ``improve_placement``
     - reads the bounding boxes: ``Found 21222 site alignment problems``, ``Found 17162 overlaps
       between adjacent cells``, then ``bad optional access``
   * - ``filler_placement``
     - reads the L: 121,307 fillers, as many as with covers, the notches filled alike
   * - ``check_placement``
     - its overlap check reads the L; its padding check scans the bounding box and flags each
       partition (``[WARNING DPL-0011] Padding check failed (4).``)
   * - sign-off's macro check
     - reads the bounding boxes: ``fail overlap: 119666 overlaps``, the same count as without the
       outline; its LEF comparison finds ``the obstructions on OVERLAP`` missing from the
       partition's current views, which predate the outline

The partitions therefore stay covers wherever they were: in tap insertion, in global and detailed
placement (the detailed step runs ``improve_placement``), and in the clock-tree and fill stages,
whose own ``check_placement`` would fail on the padding markers. Each stage restores them to
blocks before it writes its database, as before.

The placement check
-------------------

Sign-off's placement check on the first top run flagged 30 cells in the notches, none on an L.
``check_placement`` gives every cell, blocks included, the sites under its bounding box, and the
first cell to claim a site keeps it. A later cell on a claimed site is an overlap if the two
bounding boxes meet. The cells are visited in the order of their names. Without the outline, each
partition claims its whole bounding box, notch and all, so every notch cell named after the
partition (``u_partition_sw_clock_repeater_1``, ``wire7951`` and so on) overlaps it, and each
partition overlaps one notch cell named before it (an edge tap, a filler or a hub flop). The other
notch cells are equally inside the bounding box, but they claimed their sites first and are not
reported. On the first top run that gives the 30 (26 cells named after a partition, and the four
partitions), out of 120,288 cells inside a bounding box, the count that sign-off's macro check
reports.

With the outline, each partition claims only the sites under its L, and the overlap check holds
every cell to the L. The padding check still scans the bounding box and flags the four partitions
themselves. The flow's place check leaves out a padding marker on a block whose master has an
OVERLAP outline, and fails on every other marker. A cell moved onto SW's L on the site grid
(``tests/cases/ctr_top_cell_on_outline.tcl``) fails it::

    FAIL placement: In_rows_failures _25339_
    FAIL placement: Overlap_failures _25339_, u_partition_sw

.. list-table::
   :header-rows: 1

   * - database
     - cells inside a bounding box
     - without the outline: overlap, padding
     - with the outline: overlap, padding
   * - first top run, final
     - 120,288
     - 30, 30
     - 0, 4
   * - corrected top, placement
     - 25,454
     - 75, 75
     - 0, 4
   * - corrected top, clock tree
     - 30,555
     - 84, 84
     - 0, 4
   * - corrected top, final
     - 119,666
     - 84, 84
     - 0, 4

Sign-off's placement check on the corrected top's final database with the outline reads::

    fail legal: check_placement: padding (4): u_partition_ne, u_partition_nw and 2 more

Top through the clock tree with the outline
-------------------------------------------

The top was taken from the corrected top's netlist through the floorplan, placement and the
clock tree with the new abstract, on three threads where the corrected top had six, and with the
clock-tree hook of the last commit. Tap insertion and global placement gave the corrected top's
figures (2,259 taps, fixed area 107,111.533 um^2) and 2,555 port buffers moved to their ports.
The placement section of the flow's place check passed on the placed database, with the four
padding markers left out; the check as a whole still fails on its known 10 unconstrained
endpoints::

    note placement: padding of u_partition_sw left out, its outline is on OVERLAP

After the clock tree, ``check_placement`` on the database flags only the partitions' padding,
and ``make check-outlines`` passes::

    [INFO FLW-0972] 39057 cells placed, 30260 of them in the notches, 0 on a hardened block.

.. list-table::
   :header-rows: 1

   * - run, clock-tree database
     - cells placed
     - in the notches
     - ``check_placement``: overlap, padding
     - hub tree held back by
     - hold after the stage's repair (ps)
   * - corrected top, without the outline
     - 38,841
     - 30,485
     - 84, 84
     - 7 buffers, -2.6 ps
     - +10.0 (3,691 buffers)
   * - with the outline
     - 39,057
     - 30,260
     - 0, 4
     - 8 buffers, +1.4 ps
     - -22.0

Hold repair stopped at -22.0 ps on one scan hop, ``u_hub.u_output.head_record[53]`` (behind the
output's clock gate) to ``u_hub.u_reset.hub_stage[4]/SI``, with three hold buffers already on it.
The partitions are covers throughout that stage, and with three threads global placement, and
with it the scan order, differs from the corrected top, so the hop is most likely a matter of
placement, but it has not been traced.

The same database was taken through the route stage's global routing, whose pin access and
router read the database with its OVERLAP layer. It finished in eight minutes with no overflow::

    Total          5877612        705047           12.00%             0 /  0 /  0

Not run
-------

Detailed routing, fill in the flow, the ECO, the GDS and sign-off as a whole with the OVERLAP
layer in the database. The partition's hand-off views were not written again, so sign-off's LEF
comparison will report the missing OVERLAP rectangles on a top built with the new abstract until
they are.
