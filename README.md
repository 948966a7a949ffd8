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

![routed partition](doc/images/ctr_partition_routed.png)

The routed partition's GDS (the L with its notch at the south-east), drawn in KLayout's default
layer colours by `scripts/gds_picture.py` from the run recorded in `runs/partition_signoff.rst`.

![routed top](doc/images/ctr_top_routed.png)

The routed top's GDS with the four partitions merged, without the supply straps on M8 and M9
(`scripts/gds_picture.py GDS PNG 1400 80,85,88,90,98,100,235`), from the run that sign-off ran
whole on (`runs/top_signoff.rst`). The SRAMs are empty cells, as the kit has no layout for them.

**The design is not signed off.** The last whole sign-off runs, on the partition's second run
(`runs/partition_signoff.rst`) and the top's first layout (`runs/top_signoff.rst`), failed as
recorded there. Since then the RTL has changed and is frozen again at commit cf04e63 (the late
path carries one venue at its line rate and absorbs the stated bursts, and a feed line keeps its
waiting record), the partition's outline has shrunk to 216.0 x 138.24 um to meet the 52%
utilization and the specification's 30,000 um2 bound, both levels have a new clock structure,
and the partition's abstract states its L on the OVERLAP layer. On these the partition has run
through global routing with no overflow and setup -2.2 ps, with a register skew of 45.9 ps
(`runs/partition_outline.rst`, `runs/partition_clock.rst`). Neither level has
been routed in detail or signed off on the frozen RTL and the new outline, so the routed figures
in the table below are of the old outline and RTL. Flat timing on the old layouts' extracted
parasitics and the rebudget table have run (`runs/rebudget_table.rst`). What has run is listed
below and in `runs/`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | sign-off, routed (new outline, frozen RTL, ECO repair off): setup -51.1 ps (245 endpoints, the level-1 loop), hold +4.5 ps, both modes; -2.2 ps at global route on the same tree | runs/partition_signoff.rst (commit e524c21) |
| core clock, top | same | sign-off, routed (first top layout): setup -141.4 ps (20 endpoints, `out_ready` into a clock-gate enable), hold -41.4 ps at FF (593 endpoints); frozen RTL with gate copies standing in during the tree build, at global route (flow, both corners): setup -55.9 ps, hold -36.8 ps | runs/top_signoff.rst, runs/top_clock.rst (commit fe00847) |
| output rate | 1000 records per kilocycle | 1000 | bench, run workload |
| latency | at most 13 cycles | 10 | bench, run idle_latency |
| partition cells | 25,000 estimated, 50,000 planned in the limits | 63,735 placed at sign-off, 11,788 of them scan flops; 1,350 hold buffers after the clock tree and 236 at global route (10,562 and 353 on the old tree) | runs/partition_signoff.rst, runs/partition_clock.rst |
| top cells (hub) | 14,000 estimated, 28,000 planned in the limits | 28,783 synthesized, 5,631 flops | runs/top_floorplan.rst |
| partition utilization | 52% of the L's free area | 51.4% at placement (9,397 of 18,270 um2), 52.1% at sign-off, outline 29,860 um2 against the 30,000 um2 goal | runs/partition_outline.rst, runs/partition_signoff.rst |
| channel density | at most 65% | 51.7% and 52.1% | runs/partition_outline.rst |
| SLVT share | at most 25% of cells | 7.9% (partition, placed) | runs/partition_route.rst |
| scan chains | 8 per partition, 4 at the top, at most 1,500 flops | partition 8 chains of at most 1,466, shift simulation passes on the routed partition; top 4 chains of at most 1,408 with lockup latches, shift simulation passes all 36 chains of the routed top | runs/partition_signoff.rst, runs/top_route.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 19 of 20; top 29 of 30 and 17 of 20 (RTL of commit cf04e63) | signoff run --only mutants |
| line and branch coverage | 90% | top 99.32% of lines, 98.82% of branches on the frozen RTL; partition 99.6% and 98.3% before it | signoff run --only coverage |
| power | none set | partition 37.3 mW (new outline), top 176.0 mW with the four partitions (first top layout), at the workload's activity (typical) | runs/partition_signoff.rst, runs/top_signoff.rst |
| clock-pin slew | 320 ps in the SDC | partition (new outline): 4 pins over 320 ps at SS (worst 455 ps), and 5 of 11,788 clock pins at 107.9 ps at TT against sign-off's 60 ps (one leaf cluster with a far register); top (first layout): at most 162.1 ps over 7,559 pins, 7 clock pins at 150 ps at TT | runs/partition_signoff.rst, runs/top_signoff.rst |
| static IR drop | 1.0% partition, 2.0% top | partition 0.40% (new outline), top 0.56% (VDD) and 1.11% (VSS) (first layout), both sign-off | runs/partition_signoff.rst, runs/top_signoff.rst |
| setup and hold, extracted, flat | met | func SS setup -69.3 ps (1,143 endpoints), hold -64.8 ps; func FF hold -41.4 ps; shift SS hold -58.1 ps (first top layout) | runs/top_signoff.rst |
| DRC, LVS, antennas | clean | partition (new outline): LVS passes, DRC no judged marker on 62 of 308 windows, the router's one M5 spacing violation at the notch corner. Top (first layout): 213 router violations against VDD at the strips' edges and one LVS short from them, DRC 644 markers in 5 rules on a fifth of the die (490 of them the grid's via landings on M6); the current floorplan routed to one violation. Antennas N/A (the kit has none) | runs/partition_signoff.rst, runs/top_signoff.rst |

Figures from the bench come from `signoff run --only bench,coverage,mutants` on the committed
RTL and bench. Placement and routing figures rest on the SRAM's abstract and typical-only timing
view and are estimates.

## What is closed and what is open

Closed: the interface specification and plan, the review table with its covering runs (the
late-burst finding among them), the full RTL of both levels, frozen at commit cf04e63 (see the
plan, RTL freeze), the self-checking testbench (twelve runs, all passing at both levels, the
partition tested where it stands in the top) with both mutant bars and coverage met, two Murphi
models of the venue protocol and the leaf pipeline (`make model`) whose counterexamples are bench
cases, the four-state reset check, the hand-off views of both levels (`make views`), and the
partition's outline at the specification's utilization, which the floorplan and placement
checks hold. On the new outline and the frozen RTL, the partition's flow reaches GDS, and
sign-off's grid, design, crossings, equivalence, LVS, macros, parasitics, IR drop, power,
constraint, DRC (on the windows it ran), gate-level, bench, coverage and mutant checks pass there,
as does hold. On the old layout the top's flow reached GDS with the partitions merged, where
sign-off's equivalence, parasitics, power, IR drop, crossings, constraint and gate-level checks
passed, as did the project's scan shift through all 36 chains and its clock checks.

Open items stand in `signoff/pending`, each with its figure. The partition misses setup by
51.1 ps on its level-1 loop once routed, has one leaf cluster over the clock-slew limit and four
data pins over 320 ps, and keeps one router violation at the notch corner; the ECO stage's repair
round meets timing before routing but its route does not converge, so it stays off. The top on
the frozen RTL now clocks its gates through copies that stand in as flops while the tree is
built, which lets the tree's repair meet setup and hold with hold buffers at 3.3% of its area,
but it has not been routed: at global route setup misses by 55.9 ps, where a queue row's write
enable drives 23 copies, and hold by 36.8 ps. Also open: sign-off on the corrected grid; the placement check's padding and sign-off's
macro check, which read each partition's bounding box even with its L on the OVERLAP layer
(faults of the tools: the project's `make check-outlines` stands in); the rebudget, which waits
for both levels routed; and the top's four surviving mutants, which no port can see or whose
outcome the specification leaves open.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the four-state reset check, the partition through placement with its own checks, the floorplan and scan target check, and the early constraint checks of both levels, side by side |
| `make place`, `cts`, `grt`, `route`, `final BLOCK=...` | the flow of a level through each stage into `build/BLOCK`; `route` ends with the scripted ECO stage and `final` writes the GDS |
| `make views BLOCK=ctr_partition`, `make views BLOCK=ctr_top` | the hand-off views from the final database into `BUILD/views`: GDS, LEF (the partition's with its L), Liberty at the slow, typical and fast corners (one corner a session, without the port driver, checked to be in corner order), netlist, SPEF at each corner and SDC of each mode (`func`, `shift`); the top's also carry the partition's netlist and SPEF from the views of `PARTITION_BUILD` |
| `make signoff` | both levels to GDS, `signoff run` whole at each level, the project's own checks, and `runs/signoff.csv` (written by sign-off) and `runs/checks.csv` |
| `make check-floorplan BLOCK=ctr_partition`, `make check-cases` | the floorplan and scan target check, and the place check's fault cases |
| `make flat-timing`, `make rebudget` | flat setup and hold over both levels with the partition's SPEF by instance, and the table of port budgets before and after |
| `make scan-shift`, `make clock-checks BLOCK=...`, `make register-skew BLOCK=ctr_partition` | shifts a pattern through every traced scan chain; clock-pin slew and register arrival at the port groups; the spread of clock arrival over every register and within each clock-gate group at the slow corner, against 50 ps |
| `make timing-modes BLOCK=ctr_top TIMING_STAGE=...` | each mode and corner in a session of its own |
| `make check-outlines BLOCK=ctr_top`, `make check-outline-case BLOCK=ctr_top` | the top's cells against the partitions' outlines on M1, standing in for sign-off's macro overlap item, and its one-cell case |
| `make check-sdc-freeze`, `make check-sdc-freeze-case`, `make freeze-sdc` | the partition's SDC files against the sums in `constraints/ctr_partition/frozen.sha256` (the first step of `make signoff`), its three fault cases, and the command that writes those sums, run again in the commit that rebudgets the SDC |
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
