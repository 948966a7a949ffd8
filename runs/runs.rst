Runs
====

Each row is one run that decided something. WNS and TNS are setup at the slow corner with 5%
OCV and 30 ps uncertainty, at placement with ideal clocks and no timing repair. Hold is at the
fast corner. Area is standard-cell area without the SRAMs. Columns that the stage does not reach
are empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - ctr_partition
     - synthesis
     -
     -
     -
     -
     -
     - 8,182
     - partition_synthesis.rst
   * - first placement
     - ctr_partition
     - detailed placement
     - -281
     - -28,425
     -
     -
     -
     -
     - partition_placement.rst
   * - registered offer
     - ctr_partition
     - detailed placement
     - -198
     - -36,774
     - -8.6
     -
     -
     - 9,484
     - partition_placement.rst
   * - level-1 node anchored
     - ctr_partition
     - detailed placement
     - -69.1
     - -2,724
     - +7.3
     -
     -
     - 9,484
     - partition_placement.rst
   * - first floorplan and placement
     - ctr_top
     - detailed placement
     - -76
     - -15,011
     - +17.2
     -
     -
     -
     - top_floorplan.rst
   * - bench, ring reset fix
     - ctr_top
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - bench_ring_reset.rst
   * - protocol models
     - both
     - model checking
     -
     -
     -
     -
     -
     -
     - models.rst
