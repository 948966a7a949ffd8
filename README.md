# Lizardfish-CTR

Lizardfish-CTR is the consolidated tape reorderer of a market-data ASIC. It merges sixteen
exchange feeds, each arriving on two redundant lines, into one record stream ordered by exchange
timestamp, at one 128-bit record a cycle at 1.0 GHz in ASAP7. Each venue's records are reordered
in a 256-slot window held in an SRAM, gaps are filled from a recovery port or released with a gap
marker, and records that arrive after the merged stream has passed their key leave on a late
stream. The design has two levels: the partition `ctr_partition` (four venues, four
`fakeram_256x128` SRAMs, tree levels 1 and 2), hardened once and placed four times around a
vertical spine, and the top `ctr_top`, whose hub in the partitions' notches holds the tree root,
the time base, recovery steering, the late merge, event counters and the register ring master.

![placed partition](doc/images/ctr_partition_placed.png)

The placed partition (the L with its notch at the south-east, SRAMs dark in the north band).
Cells are coloured by venue where synthesis kept the name (blue, green, orange, violet for venues
0 to 3, red for the tree nodes, grey elsewhere). Drawn by `scripts/layout_picture.py` from the
placement run recorded in `runs/partition_placement.rst`, on the partition's first floorplan.

**The design is not signed off.** `signoff run` has not been run whole at either level. The
partition is routed to GDS on its third floorplan, with four router violations and open hold
misses, and sign-off has not been run on it. The top has been placed, scan
stitched and clock-tree built on a placed partition, and its global route did not converge. What
has run is listed below and in `runs/`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | placed: WNS -1.5 ps, TNS -12.1 ps, hold -0.6 ps; global route, func mode: WNS -63.9 ps, TNS -977 ps, hold +13.3 ps | runs/partition_route.rst |
| core clock, top | same | placed, func: WNS -79.9 ps (partition `scan_out` to top `scan_out` only), hold +0.1 ps; shift: +599.9 ps, hold +1.0 ps; on a placed partition | runs/top_route.rst |
| output rate | 1000 records per kilocycle | 1000 | bench, run workload |
| latency | at most 13 cycles | 10 | bench, run idle_latency |
| partition cells | 25,000 estimated, 50,000 planned in the limits | 61,285 placed, 11,727 of them scan flops; 10,562 hold buffers after the clock tree | runs/partition_route.rst |
| top cells (hub) | 14,000 estimated, 28,000 planned in the limits | 28,783 synthesized, 5,631 flops | runs/top_floorplan.rst |
| partition utilization | 52% of the L's free area | 45.5% at placement (9,404 of 20,659 um2) | runs/partition_route.rst |
| channel density | at most 65% | 50.2% and 48.8% | runs/partition_route.rst |
| SLVT share | at most 25% of cells | 7.9% (partition, placed) | runs/partition_route.rst |
| scan chains | 8 per partition, 4 at the top, at most 1,500 flops | partition 8 chains of at most 1,466; top 4 chains of at most 1,408 with lockup latches; shift simulation passes all 36 chains of the placed top | runs/top_route.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 17 of 20; top 29 of 30 and 16 of 20 | signoff run --only mutants |
| line and branch coverage | 90% | passed at both levels | signoff run --only coverage |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| setup and hold, extracted, flat | met | not run (the scripts exist and have run on placement estimates) | |
| DRC, LVS, antennas | clean | partition: 4 router violations after detailed routing; sign-off's checks not run | runs/partition_route.rst |

Figures from the bench come from `signoff run --only bench,coverage,mutants` on the committed
RTL and bench. Placement and routing figures rest on the SRAM's abstract and typical-only timing
view and are estimates.

## What is closed and what is open

Closed: the interface specification and plan, the review table with its covering runs, the full
RTL of both levels, the self-checking testbench (twelve runs, all passing at both levels, the
partition tested where it stands in the top) with both mutant bars and coverage met, two Murphi
models of the venue protocol and the leaf pipeline (`make model`) whose counterexamples are bench
cases, the four-state reset check, and placed timing within 50 ps of the period at the partition.

Open items stand in `signoff/pending`. The main ones are the partition's routing, ECO, GDS and
views, the top's global route (its M7 over the partitions), the clock balance between the
partitions and the hub, everything at sign-off after that, flat timing on extracted parasitics
and the one rebudget of the partition's port budgets, the late path across the partition's SRAM
wall, and the RTL freeze, which waits for those runs.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the four-state reset check, the partition through placement with its own checks, the floorplan and scan target check, and the early constraint checks of both levels, side by side |
| `make place`, `cts`, `grt`, `route`, `final BLOCK=...` | the flow of a level through each stage into `build/BLOCK`; `route` ends with the scripted ECO stage and `final` writes the GDS |
| `make views BLOCK=ctr_partition` | the hand-off views: LEF, Liberty at each corner (one corner a session, without the port driver), netlist, SPEF, SDC and GDS |
| `make signoff` | both levels to GDS, `signoff run` whole at each level, the project's own checks, and `runs/signoff.csv` (written by sign-off) and `runs/checks.csv` |
| `make check-floorplan BLOCK=ctr_partition`, `make check-cases` | the floorplan and scan target check, and the place check's fault cases |
| `make flat-timing`, `make rebudget` | flat setup and hold over both levels with the partition's SPEF by instance, and the table of port budgets before and after |
| `make scan-shift`, `make clock-checks BLOCK=...` | shifts a pattern through every traced scan chain; clock-pin slew and register arrival at the port groups |
| `make timing-modes BLOCK=ctr_top TIMING_STAGE=...` | each mode and corner in a session of its own |
| `make model` | runs both Murphi models (outside CI, about eight minutes) |
| `make check-reset-x` | the four-state reset simulation in Icarus |

`build/` may be a link to a cache folder. Each flow stage keeps its database, and a stage reruns
when its section of the block's `config.mk` or the content of one of its input files changes.
The project's own checks each have fault cases in `tests/cases/` that they must fail on.

The test command is `make ci`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench, its reference model, and the SRAM simulation model |
| `model/` | the Murphi models |
| `constraints/` | SDC for each level, both modes |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power grid, clock and ECO scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's locked limits |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own checks and the bad inputs they were seen to fail on |
