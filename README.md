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
placement run recorded in `runs/partition_placement.rst`.

**The design is not signed off.** No level has been routed, and `signoff run` has not been run
whole at either level. What has run is listed below and in `runs/`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | placed partition WNS -69.1 ps, TNS -2,724 ps, hold +7.3 ps (ideal clocks, before repair) | runs/partition_placement.rst |
| top level placed | same | ready inputs +143.9 ps (`late_ready`) and +155.7 ps (`out_ready`), after the output stage was rebuilt; -76 ps before | runs/top_floorplan.rst |
| output rate | 1000 records per kilocycle | 1000 | bench, run workload |
| latency | at most 13 cycles | 10 | bench, run idle_latency |
| partition cells | 25,000 estimated, 50,000 planned in the limits | 62,081 placed, 11,727 of them scan flops | runs/partition_placement.rst |
| top cells (hub) | 14,000 estimated, 28,000 planned in the limits | 28,783 synthesized | runs/top_floorplan.rst |
| partition utilization | 52% of the L's free area | 48.7% at placement (9,484 of 19,464 um2) | runs/partition_placement.rst |
| channel density | at most 65% | 50.4% and 51.0% | runs/partition_placement.rst |
| SLVT share | at most 25% of cells | 7.8% (partition, placed) | runs/partition_placement.rst |
| scan chains | 8 per partition, 4 at the top, at most 1,500 flops | partition 8 chains of at most 1,466; top chains not stitched | runs/partition_placement.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 18 of 30 and 13 of 20; top 22 of 30, control logic passed | signoff run --only mutants |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| setup and hold, extracted, flat | met | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures from the bench come from `signoff run signoff/ctr_top.toml --only bench` on the committed
RTL. Placement figures rest on the SRAM's abstract, typical-only timing view and are estimates.

## What is closed and what is open

Closed: the interface specification and plan, the review table with its covering runs, the full
RTL of both levels, the self-checking testbench (twelve runs, all passing at both levels, the
partition tested where it stands in the top), two Murphi models of the venue protocol and the leaf
pipeline (`make model`), the four-state reset check, and both levels placed on their designed
floorplans.

Open items stand in `signoff/pending`. The main ones are the level-1 tree-node loop in the
partition (69 ps short at placement, before repair), the top's placed timing per mode after its output stage was rebuilt, the top's scan chains,
clock trees, routing and everything after it, and the rebudget of the partition's port
constraints from flat timing.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks at both levels, the four-state reset check, the partition through placement with its floorplan checks, and the early constraint checks of both levels |
| `make place BLOCK=ctr_partition` | synthesis, floorplan and placement of the partition into `build/ctr_partition` |
| `make place BLOCK=ctr_top` | the top, on an abstract of the placed partition |
| `make check-floorplan BLOCK=ctr_partition` | holds the placed partition to its floorplan and scan targets |
| `make model` | runs both Murphi models (outside CI, about eight minutes) |
| `make check-reset-x` | the four-state reset simulation in Icarus |

`build/` may be a link to a cache folder. Each flow stage keeps its database, and a stage reruns
when its section of the block's `config.mk` changes.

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
