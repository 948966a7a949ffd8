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
layer colours without text labels by `scripts/gds_picture.py`, from its ECO with scaled estimates
and long-net splits and the two rounds after it (`runs/eco_estimates.rst`).

![routed top](doc/images/ctr_top_routed.png)

The routed top's GDS with the four partitions merged, without the supply straps on M8 and M9
(`scripts/gds_picture.py GDS PNG 1400 80,85,88,90,98,100,235`), started early on the partition's
global-route abstract and taken through its ECO stage and one further round on the partition's
final views (`runs/eco_estimates.rst`). The SRAMs are empty cells, as the kit has no layout for
them.

**The design is not signed off.** The RTL is frozen at commit cf04e63, and the partition's
constraint set was rebudgeted once from flat timing of both levels (`runs/rebudget_table.rst`).
Both levels were built again from the committed flow after the earlier databases were lost
(`runs/rebuild.rst`). The partition's ECO stage now estimates the nets that it changes with a
quarter more wire resistance and capacitance, and splits nets still over the slew limit; after it
and two further ECO rounds (`make eco-round`) the partition routes with no router violation, and
its whole sign-off run gives SIGNOFF PASS: setup +27.1 ps and hold +6.5 ps in both modes, no slew
miss, LVS, DRC, IR drop, power and the function checks passing (`runs/eco_estimates.rst`). The top, started early on the partition's
global-route abstract and taken through its ECO stage and one further round on the partition's
final views, meets setup (+14.7 ps) and hold (+2.3 ps) at sign-off with those views and passes its
routing, power, IR drop and levels checks, but misses data slew on 5 pins (worst 488.6 ps, long nets from
the south edge into the hub) and port-register skew on one register (50.96 ps against 50 ps).
Its LVS, equivalence, structure and design checks pass as well; its DRC and a whole sign-off run
were not made on this layout. Flat timing of the two layouts
misses setup by 2.9 ps on one hub input and hold by 3.8 ps at the fast corner on the hub's paths
into the partitions. `make signoff` from a clean checkout and release 1.0 have not run. The
figures in the table below name the run that made them.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | sign-off (whole, SIGNOFF PASS), ECO with scaled estimates and long-net splits and two further rounds, rebudgeted constraints: setup +27.1 ps, hold +6.5 ps, both modes (rebuild before it -13.8 ps) | runs/eco_estimates.rst, runs/rebuild.rst |
| core clock, top | same | sign-off timing checks on the early-started top after its ECO round, with the partition's final views: setup +14.7 ps, hold +2.3 ps, both modes (before the round -2.4 and -0.8 ps) | runs/eco_estimates.rst |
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
| power | none set | partition 37.4 mW (ECO with scaled estimates and long-net splits), at the workload's activity (typical); top 13.7 mW after its ECO round without the partitions, whose Liberty views state no power (176.0 mW with the four partitions on the first top layout) | runs/eco_estimates.rst, runs/top_signoff.rst |
| clock-pin slew | 320 ps in the SDC | partition (ECO with splits and two rounds): no data pin over 320 ps, every clock pin within sign-off's 60 ps at TT; top (after its ECO round): 5 data pins over 320 ps at SS (worst 488.6 ps), clock slew within its limit | runs/eco_estimates.rst |
| static IR drop | 1.0% partition, 2.0% top | partition within its limit at sign-off (ECO with splits and two rounds); top 0.47% (VDD) and 0.58% (VSS) after its ECO round, with the partitions' power as their Liberty states it (an estimate) | runs/eco_estimates.rst, runs/partition_signoff.rst |
| setup and hold, extracted, flat | met | partition after its two rounds in the top after its ECO round: func SS setup -2.9 ps (6 endpoints), hold +20.9 ps; func FF hold -3.8 ps (44); shift SS hold +23.6 ps, FF -3.8 ps (23); the earlier pair of layouts -3.3 ps setup and -14.0 ps hold | `make flat-timing FLAT_BUILD=build/flat_timing_r9`, runs/eco_estimates.rst |
| DRC, LVS, antennas | clean | partition (ECO with splits and two rounds): LVS passes, DRC passes on its windows, no router violation. Top (after its ECO round): no router violation, sign-off's routing and LVS checks pass; DRC not run on it (frozen RTL's first routed top: LVS passes, 10 M5.S.2 markers on 270 of 1,350 windows). Antennas N/A (the kit has none) | runs/eco_estimates.rst, runs/top_route.rst |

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
frozen sums, the partition's outline at the specification's utilization, which the floorplan
and placement checks hold, and the one rebudget of the partition's port budgets (the plan,
Partition port budgets). On the new outline and the frozen RTL, the partition's flow reaches GDS
through an ECO stage that times the routed block as sign-off does (the flow's cell names made
flat before extraction, the block's SDC read again on the extracted tree, estimates under the
SPEF for the nets it changes, with a quarter more wire resistance and capacitance on the
partition), applies the level's own edits (clock-gate clones, the notch's keep-out; at the top,
the hub's clock against the partitions' mean), moves wire buffers that stand off their nets' path
onto it, repairs, splits nets still over the slew limit, and routes again; `make eco-round` runs
it again on the routed database. The partition so built is signed off: its whole sign-off run
gives SIGNOFF PASS with all 28 checks that apply passing, and its figures stand in
`runs/signoff.csv`. It was built with the ECO stage and two rounds run by hand on the routed
database, not yet from one `make signoff`.

Open items stand in `signoff/pending`, each with its figure. The top misses data slew on 5 pins,
long nets from its south edge into the hub whose halfway point lies on a partition, after three
attempts (halfway repeaters, a 256 ps repair target, splits), and port-register skew by 0.96 ps
on one register; its DRC and a whole run have not been made on its present layout, and its
record in `runs/signoff.csv` is empty. Flat timing misses setup by 2.9 ps on one hub input and hold
by up to 3.8 ps on the hub's paths into the partitions, which the top's timing with the partition's
views reads as met; the rebudget left those inputs' minimum budgets as they were. `make signoff`
from a clean checkout and release 1.0 have not run. Also open: the placement check's padding and
sign-off's macro check, which read each partition's bounding box even with its L on the OVERLAP
layer (faults of the tools, tried again with signoff 1.6d: the project's `make check-outlines`
stands in); and the top's four surviving mutants, which no port can see or whose outcome the
specification leaves open.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the four-state reset check, the partition through placement with its own checks, the floorplan and scan target check, and the early constraint checks of both levels, side by side |
| `make place`, `cts`, `grt`, `route`, `final BLOCK=...` | the flow of a level through each stage into `build/BLOCK`; `route` ends with the scripted ECO stage and `final` writes the GDS |
| `make eco-round BLOCK=... ECO_...=...` | a further ECO round on a level's routed database, with the round's settings on make's command line (`ECO_ROUTE_ALL=0` routes again only the nets that it touches and those with router violations) |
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
