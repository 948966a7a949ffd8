Top sign-off, first whole run
=============================

``signoff run signoff/ctr_top.toml -j 4`` ran whole (6,173 s) on the routed top, the database of the run
"top with M7 kept off the spine's edges" in ``runs/top_route.rst``: the floorplan with M8 every
17.28 um, port buffers where placement left them, detailed routing at 213 violations after 64
iterations, the ECO passing the database through, fill and the GDS with the partitions' GDS
merged. The partitions are the routed partition of ``runs/partition_signoff.rst``, whose own run
failed, so the top cannot pass ``levels``. The run used the configuration of commit 0ba86c3,
without the allowance for the scan lockup latches, so ``structure`` failed on them; that entry
is now in the configuration. The run was not recorded (``--record``), since its floorplan is
already replaced.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - finding
   * - placement
     - fail
     - ``check_placement`` flags 30 cells in the notches as overlapping a partition (clock
       repeaters, clock-net wire buffers, two edge taps and two fillers); none of them lies on a
       partition's L, the nearest 1.03 um from it
   * - macros
     - fail
     - 120,288 overlaps: every hub cell in the notches against its partition's bounding box
   * - structure
     - fail
     - the two scan lockup latches were not listed (now allowed)
   * - electrical
     - fail
     - slew over 320 ps on 62 pins at SS, worst at port buffers' inputs (``input2190/A`` 423 ps)
   * - slack
     - fail
     - setup -141.4 ps at SS (20 endpoints, ``out_ready`` into the output's clock gate); hold
       -26.7 ps at SS, -28.3 ps at TT and -41.4 ps at FF (593 endpoints)
   * - clocks
     - fail
     - port-register skew 90.8 ps at SS (44 of 289 over 50 ps, the output's head registers);
       clock-pin slew 150 ps at TT on 7 pins (limit 60 ps)
   * - routing
     - fail
     - the 213 violations of the detailed router, all against ``VDD`` at the strips' edges, 84 of
       them shorts on M5
   * - lvs
     - fail
     - one short, ``VDD`` to three feed nets, from those M5 shorts
   * - drc
     - fail
     - on 288 of the die's 1,440 windows: 490 M6.W.2 (vertical M6 over 0.64 um, the landings of
       the grid's stacked vias from M5 to M8), 62 M5.AUX.3 and 22 M5.S.1 at the strips' edges,
       52 V7.M7.EN.1 where M8 straps crossed the partitions' edges at y 147 um, and 18 M5.S.2
       at the notch edge of SE (y 103.44 um)
   * - levels
     - fail
     - the partition's own run failed
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ``ctr_top``, as the run was not recorded
   * - ir
     - pass
     - 0.56% on ``VDD``, 1.11% on ``VSS`` (limit 2.0%)
   * - mutants
     - pass
     - bars met; survivors 29 (all) and 96, 100, 101, 102 (control)
   * - lock, size, design, grid, crossings, equiv, parasitics, corners, power, coverage, bench,
       rtl, gatesim, exceptions, constrained, sdc, goals
     - pass
     - power 176.0 mW at the workload, the four partitions counted with their own run's 41.4 mW

The worst setup path shows both causes that the next floorplan works on. The port net runs from
the south edge to the buffer beside the hub, and the clock gate is clocked 176 ps before the
register that the port's budget counts from::

   0.6200 ^ u_hub.u_ring_launch.armed$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5500    1.1700 ^ input external delay
   36.7706    0.3039    0.1708    1.3409 ^ out_ready (in)
                                  1.4438 ^ u_hub.u_output.u_head_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                                 -0.1414   slack (VIOLATED)

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift BLOCK=ctr_top``)
     - pass, 36 chains (the top's 4 and the partitions' 32) shifted through
   * - clock checks (``make clock-checks BLOCK=ctr_top``, partition views by corner)
     - pass, clock-pin slew at most 162.1 ps over 7,559 pins against the SDC's 320 ps, every
       corner and mode
   * - cells against the partitions' outlines (``make check-outlines BLOCK=ctr_top``)
     - pass, 162,294 cells, 119,981 of them in the notches, none on an L; fails on the one-cell
       case (``make check-outline-case``)
   * - flat timing (``make flat-timing``, both final netlists and SPEFs)
     - func SS setup -69.3 ps (1,143 endpoints), hold -64.8 ps (469); func FF hold -41.4 ps
       (1,724); shift hold -58.1 ps at SS (16) and -19.3 ps at FF (625); setup met in shift
       and at FF
   * - rebudget (``make rebudget``)
     - the table in ``runs/rebudget_table.rst``, from this flat timing

The verdict was ``SIGNOFF FAIL ctr_top (not signed off): 19 passed``. Since then the grid's stacked
vias from M5 to M8 take four rows of cuts (``-max_rows 4``), which keeps their M6 landings 0.29 um
tall; that was checked on the floorplan only (the grid stays connected), and no run has routed
it yet.

Not run: sign-off on the later floorplans of ``runs/top_route.rst``, and the ECO's repair round,
which stopped in its first setup repair on this database::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6678/Y' and net
   'net6677' at grid (130245, 155895): found route to 1 pins, expected 12
