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
layer colours without text labels by `scripts/gds_picture.py` from the fourth layout on the new
outline, after the ECO stage moved its detoured buffers and routed every wire again
(`runs/eco_routing.rst`).

![routed top](doc/images/ctr_top_routed.png)

The routed top's GDS with the four partitions merged, without the supply straps on M8 and M9
(`scripts/gds_picture.py GDS PNG 1400 80,85,88,90,98,100,235`), after the tree that feeds the
port leaves from the hub's net and the ECO stage's repair (`runs/top_clock.rst`). The SRAMs are
empty cells, as the kit has no layout for them.

**The design is not signed off.** The RTL is frozen at commit cf04e63. On it, the partition's
last whole sign-off run (its fourth layout on the 216.0 x 138.24 um outline, `runs/eco_routing.rst`)
meets setup (+9.9 ps) and hold (+6.8 ps) in both modes, with no data slew miss, and passes LVS,
DRC on its windows, IR drop, power and the function checks; it fails routing on 4 M5 spacing
violations at the notch's edge, and misses clock slew at the typical corner by 1.3 ps on three
pins. The top, rebuilt on the partition's third run's views with its port leaves fed from the
hub's net and repaired by the ECO stage, routes with no router violation, and sign-off's timing
checks pass on it (setup +0.3 ps, hold +2.2 ps, port-register skew and clock slew within their
limits) but for 9 slew misses on ring crossings; its routing, DRC, LVS, power and IR drop were
not run on this layout. Flat timing of these two
layouts meets setup and misses hold by up to 27.8 ps across the levels. The rebudget rule is in
the plan and its table is written, but the partition's constraints have not taken the budgets.
What has run is listed below and in `runs/`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | sign-off, fourth layout (ECO stage with detoured buffers moved, every wire routed again): setup +9.9 ps, hold +6.8 ps, both modes; third run -42.0 ps (81 endpoints behind one detoured head bit) | runs/eco_routing.rst, runs/partition_route.rst |
| core clock, top | same | sign-off's timing checks on the top of the port leaves' tree after its ECO: setup +0.3 ps, hold +2.2 ps, both modes (flow's extraction +29.3 ps, +0.3 ps); frozen RTL's first routed top -25.2 ps and -8.8 ps | runs/top_clock.rst, runs/eco_routing.rst |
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
| power | none set | partition 37.4 mW (fourth layout), top 176.0 mW with the four partitions (first top layout), at the workload's activity (typical); not run on the later tops | runs/eco_routing.rst, runs/top_signoff.rst |
| clock-pin slew | 320 ps in the SDC | partition (fourth layout): no data pin over 320 ps, 3 of 11,788 clock pins at 61.3 ps at TT against sign-off's 60 ps; top (port leaves' tree, after its ECO): 9 data pins over 320 ps at SS (worst 354.3 ps, ring crossings), clock slew within 60 ps at TT | runs/eco_routing.rst, runs/top_clock.rst |
| static IR drop | 1.0% partition, 2.0% top | partition 0.40% (new outline), top 0.56% (VDD) and 1.11% (VSS) (first layout), both sign-off | runs/partition_signoff.rst, runs/top_signoff.rst |
| setup and hold, extracted, flat | met | fourth partition layout in the top of the port leaves' tree: func SS setup +3.8 ps, hold -27.8 ps (37 endpoints); func FF hold -8.5 ps (83); shift hold -10.1 ps at SS (2), -15.8 ps at FF (587) | `make flat-timing FLAT_BUILD=build/flat_timing_r7`, runs/top_clock.rst |
| DRC, LVS, antennas | clean | partition (fourth layout): LVS passes, DRC passes on its windows, 4 router violations (M5 spacing at the notch's edge). Top (port leaves' tree, after its ECO): no router violation; DRC and LVS not run on it (frozen RTL's first routed top: LVS passes, 10 M5.S.2 markers on 270 of 1,350 windows). Antennas N/A (the kit has none) | runs/eco_routing.rst, runs/top_route.rst |

Figures from the bench come from `signoff run --only bench,coverage,mutants` on the committed
RTL and bench. Placement and routing figures rest on the SRAM's abstract and typical-only timing
view and are estimates.

## What is closed and what is open

Closed: the interface specification and plan, the review table with its covering runs (the
late-burst finding among them), the full RTL of both levels, frozen at commit cf04e63 (see the
plan, RTL freeze), the self-checking testbench (twelve runs, all passing at both levels, the
partition tested where it stands in the top) with both mutant bars and coverage met, two Murphi
models of the venue protocol and the leaf pipeline (`make model`) whose counterexamples are bench
cases, the four-state reset check, the hand-off views of both levels (`make views`, the
partition's from its latest layout, with its L), the check that the partition's SDC matches its
frozen sums, and the partition's outline at the specification's utilization, which the floorplan
and placement checks hold. On the new outline and the frozen RTL, the partition's flow reaches
GDS through an ECO stage that times the routed block as sign-off does (the flow's cell names made
flat before extraction, the block's SDC read again on the extracted tree, estimates under the
SPEF for the nets it changes), moves wire buffers that stand off their nets' path onto it,
repairs, and routes every wire again. On that layout sign-off's setup, hold, slew, grid, design,
crossings, equivalence, LVS, macros, parasitics, IR drop, power, constraint, DRC (on its
windows), gate-level, bench, coverage and mutant checks pass. The top, rebuilt with its port
leaves fed from the hub's net, routes with no router violation, and sign-off's setup, hold,
clock (port-register skew, clock slew), parasitics, constraint, exception and SDC checks pass on
it.

Open items stand in `signoff/pending`, each with its figure. The partition fails sign-off's
routing check on 4 M5 spacing violations at the notch's edge, which the ECO's reroute left, and
misses clock slew at TT by 1.3 ps on three pins of one gate copy. The top has 9 pins over the
slew limit on ring crossings, and its routing, DRC, LVS, power and IR drop checks have not run on
its present layout. Flat timing of the two present layouts meets
setup and misses hold across the levels by up to 27.8 ps (func, SS) and on 587 shift endpoints
at FF by up to 15.8 ps; the rebudget rule (the plan, Partition port budgets) names the side that
must gain on each port group where no budget closes, and the partition's SDC has not taken the
budgets. Also open: the placement check's padding and sign-off's macro check, which read each
partition's bounding box even with its L on the OVERLAP layer (faults of the tools, tried again
with signoff 1.6d: the project's `make check-outlines` stands in); the top's record in
`runs/signoff.csv`; and the top's four surviving mutants, which no port can see or whose outcome
the specification leaves open.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the four-state reset check, the partition through placement with its own checks, the floorplan and scan target check, and the early constraint checks of both levels, side by side |
| `make place`, `cts`, `grt`, `route`, `final BLOCK=...` | the flow of a level through each stage into `build/BLOCK`; `route` ends with the scripted ECO stage and `final` writes the GDS |
| `make views BLOCK=ctr_partition`, `make views BLOCK=ctr_top`, `make check-views-case` | the hand-off views from the final database into `BUILD/views`: GDS, LEF (the partition's with its L), Liberty at the slow, typical and fast corners (one corner a session, without the port driver, checked to be in corner order), netlist, SPEF at each corner and SDC of each mode (`func`, `shift`); the top's also carry the partition's netlist and SPEF from the views of `PARTITION_BUILD`; the case stops a partition view whose outline has lost its L |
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
