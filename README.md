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
global-route abstract and taken through its ECO stage and two further rounds on the partition's
final views (`runs/top_closing.rst`). The SRAMs are empty cells, as the kit has no layout for
them.

**The design is not signed off.** The RTL is frozen at commit cf04e63, and the partition's
constraint set was rebudgeted once from flat timing of both levels (`runs/rebudget_table.rst`).
The partition's whole sign-off run gives SIGNOFF PASS: setup +27.1 ps and hold +6.5 ps in both
modes, no slew miss, LVS, DRC on its windows, IR drop, power and the function checks passing
(`runs/eco_estimates.rst`). Its DRC ran on 62 of its 308 windows, which missed four pins that
break M5.S.2 in it, as the top's DRC shows below. It was built by the ECO stage and two further
rounds, which `make final` now runs itself as closing rounds. The top, started early on the
partition's global-route abstract and taken through its ECO stage and two further rounds on the
partition's final views, passes 26 checks of its whole sign-off run, with setup +22.8 ps, hold
+2.3 ps, no slew pin, port-register skew within 50 ps, LVS, IR drop and power, and its figures
now stand in `runs/signoff.csv`. Its DRC misses on 10 M5.S.2 markers at four of the partition's
notch pins, whose tips stop 7 nm from the partition's M5 straps; the flow's pin rows now keep
clear of them, but neither level has been built again with that. Flat timing of the two layouts
meets setup (+5.0 ps) and misses hold at the fast corner by 2.0 ps on one path from the hub into
a partition, which the top's own timing reads at +15.3 ps (`runs/top_closing.rst`). The cause
was the north-west clock flight's last wire, routed on M2; the flights now end in a buffer beside
each partition's clock pin, with the clock nets between buffers on M4 and above; flat timing of
a test top built so on the signed-off partition meets hold at FF by 1.1 ps and setup at SS by
13.2 ps in the func mode (`runs/clean_build.rst`). `make signoff` in a clean clone of 1997f2d/3e0ad03 rebuilt the partition with the new pin rows
(floorplan pin clearance 0 of 1,046 pins, no router violation, no closing round needed), and its
whole sign-off run of that partition gave SIGNOFF PASS with 27 checks passing: setup +17.7 ps,
hold +7.6 ps, 37.4 mW, its DRC on the windows that it draws (`runs/signoff.csv`,
`runs/clean_build.rst`). That run's build folder was lost with its machine while the top's flow
was in detailed routing. `make signoff` started again from a clean clone of b24fe46. Its
partition took 3 h 13 min to route, against 1 h 36 min before, held up by eleven notch pins 48 nm
from the foot of a 0.12 um M5 strap, which needs 72 nm. The pin rows and the floorplan check now
ask that spacing, and the run was started again on that change, from the partition's floorplan
(`runs/clean_build.rst`, section The release run on a new machine). Release 1.0 has not been made. The figures in the table below name
the run that made them.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | sign-off (whole, SIGNOFF PASS) in `make signoff` from a clean clone of 1997f2d/3e0ad03 with the new pin rows: setup +17.7 ps, hold +7.6 ps; the earlier signed-off build (ECO and two rounds by hand): +27.1 ps and +6.5 ps | runs/clean_build.rst, runs/eco_estimates.rst |
| core clock, top | same | whole sign-off run on the early-started top after its second ECO round, with the partition's final views: setup +22.8 ps, hold +2.3 ps, both modes (after its first round +14.7 and +2.3 ps) | runs/top_closing.rst |
| output rate | 1000 records per kilocycle | 1000 | bench, run workload |
| latency | at most 13 cycles | 10 | bench, run idle_latency |
| partition cells | 25,000 estimated, 50,000 planned in the limits | 63,735 placed at sign-off, 11,788 of them scan flops; 1,350 hold buffers after the clock tree and 236 at global route (10,562 and 353 on the old tree) | runs/partition_signoff.rst, runs/partition_clock.rst |
| top cells (hub) | 14,000 estimated, 28,000 planned in the limits | 28,783 synthesized, 5,631 flops | runs/top_floorplan.rst |
| partition utilization | 52% of the L's free area | 51.4% at placement (9,397 of 18,270 um2), 52.1% at sign-off, outline 29,860 um2 against the 30,000 um2 goal | runs/partition_outline.rst, runs/partition_signoff.rst |
| channel density | at most 65% | 51.7% and 52.1% | runs/partition_outline.rst |
| SLVT share | at most 25% of cells | 7.9% (partition, placed) | runs/partition_route.rst |
| scan chains | 8 per partition, 4 at the top, at most 1,500 flops | partition 8 chains of at most 1,466, shift simulation passes on the routed partition; top 4 chains of at most 1,408 with lockup latches, shift simulation passes all 36 chains of the routed top | runs/partition_signoff.rst, runs/top_route.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 20 of 20; top 29 of 30 and 17 of 20 (RTL of commit cf04e63, bench with the SRAM model's repeated-read check) | signoff run --only bench,coverage,mutants |
| line and branch coverage | 90% | top 99.32% of lines, 98.82% of branches on the frozen RTL; partition 99.6% and 98.3% before it | signoff run --only coverage |
| power | none set | partition 37.4 mW (ECO with scaled estimates and long-net splits), at the workload's activity (typical); top 163.5 mW after its second ECO round, each partition counted with the 37.43 mW of its own run (13.8 mW for the top's own cells) | runs/eco_estimates.rst, runs/top_closing.rst, runs/top_signoff.rst |
| clock-pin slew | 320 ps in the SDC | partition (ECO with splits and two rounds): no data pin over 320 ps, every clock pin within sign-off's 60 ps at TT; top (after its second ECO round, splits halfway along the route): no data pin over 320 ps (5 pins up to 488.6 ps after its first round), clock slew within its limit | runs/eco_estimates.rst, runs/top_closing.rst |
| static IR drop | 1.0% partition, 2.0% top | partition 0.35% (VDD) and 0.43% (VSS) in its whole sign-off run (ECO with splits and two rounds); top 0.585% and 0.586% after its second ECO round; the SRAMs' 3 mW each is an estimate | runs/top_closing.rst, runs/eco_estimates.rst |
| setup and hold, extracted, flat | met | partition after its two rounds in the top after its second ECO round: func SS setup +5.0 ps, hold +20.9 ps; func FF hold -2.0 ps (1 endpoint); shift SS hold +23.6 ps, FF -2.0 ps (1); after the top's first round -2.9 ps setup and -3.8 ps hold | `make flat-timing FLAT_BUILD=build/flat_timing_r11`, runs/top_closing.rst |
| DRC, LVS, antennas | clean | partition (ECO with splits and two rounds): LVS passes, DRC passes on its 62 windows, no router violation. Top (after its second ECO round): no router violation, LVS passes; DRC on 270 of 1,350 windows gives 10 M5.S.2 markers; the markers lie at four of the partition's notch pins, 7 nm from its M5 straps, which the flow now avoids but neither level is built with. Antennas N/A (the kit has none) | runs/top_closing.rst |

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
onto it, repairs, splits nets still over the slew limit (at the top halfway along the routed
wire), and routes again, then runs closing rounds on the routed database while its own reading
finds a slew violation or hold below zero, or the router has left violations (`make eco-close`, also run by hand as
`make eco-round`). The partition so built is signed off: its whole sign-off run gives SIGNOFF
PASS with all 28 checks that apply passing, and its figures stand in `runs/signoff.csv`. It was
built with the ECO stage and two rounds run by hand, which the closing rounds now repeat; a
rebuild of the partition in a clean clone with them is recorded in `runs/top_closing.rst`.

Open items stand in `signoff/pending`, each with its figure. The top's DRC misses on the M5.S.2
markers at the partition's notch pins, and its record check failed only on its own stale pending
row, now removed. Flat timing misses hold by 2.0 ps at the fast corner on one path from the hub
into a partition. The top's repair held those paths to 8 ps (the SDC's), 18 ps and 24 ps of hold
uncertainty at the partitions' clock pins in three rounds, and flat timing read -14.0, -3.8 and
-2.0 ps after them; the rebudget left those inputs' minimum budgets as they were. No `make signoff`
from a clean checkout has finished, and release 1.0 has not been made. The pin rows that keep
the wide-strap spacing have been placed in the partition but not yet routed at either level. Also open: the placement check's padding and sign-off's macro
check, which read each partition's bounding box even with its L on the OVERLAP layer (faults of
the tools, tried again with signoff 1.6d: the project's `make check-outlines` stands in); and
the top's four surviving mutants, which no port can see or whose outcome the specification
leaves open. The bench's twelve runs took 65 s at the top and 75 s at the partition on a
machine that was also routing, over the 40 s that sign-off's function guide asks; they have not
been timed on a quiet machine.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the four-state reset check, the partition through placement with its own checks, the floorplan and scan target check, and the early constraint checks of both levels, side by side |
| `make place`, `cts`, `grt`, `route`, `final BLOCK=...` | the flow of a level through each stage into `build/BLOCK`; `route` ends with the scripted ECO stage and its closing rounds (`flow/BLOCK/eco_rounds.mk`), and `final` writes the GDS |
| `make eco-round BLOCK=... ECO_...=...`, `make check-eco-close-case` | a further ECO round on a level's routed database, with the round's settings on make's command line (`ECO_ROUTE_ALL=0` routes again only the nets that it touches and those with router violations); the closing rounds' three fault cases |
| `make views BLOCK=ctr_partition`, `make views BLOCK=ctr_top`, `make check-views-case` | the hand-off views from the final database into `BUILD/views`: GDS, LEF (the partition's with its L), Liberty at the slow, typical and fast corners (one corner a session, without the port driver, checked to be in corner order), netlist, SPEF at each corner and SDC of each mode (`func`, `shift`); the top's also carry the partition's netlist and SPEF from the views of `PARTITION_BUILD`; the case stops a partition view whose outline has lost its L |
| `make signoff` | both levels to GDS at 8 threads, `signoff run` whole at each level (the partition's beside the top's flow), the project's own checks, and `runs/signoff.csv` (written by sign-off) and `runs/checks.csv` |
| `make check-floorplan BLOCK=ctr_partition`, `make check-cases` | the floorplan and scan target check (outline, SRAMs, channels, pin sides, tracks and clearance from supply wires, utilization, scan chains), and the fault cases of the place and floorplan checks |
| `make flat-timing`, `make rebudget` | flat setup and hold over both levels with the partition's SPEF by instance, and the table of port budgets before and after |
| `make scan-shift`, `make clock-checks BLOCK=...`, `make register-skew BLOCK=ctr_partition` | shifts a pattern through every traced scan chain; clock-pin slew and register arrival at the port groups; the spread of clock arrival over every register and within each clock-gate group at the slow corner, against 50 ps |
| `make hold-buffers BLOCK=... HOLD_DB=...` | the hold buffers of a database (the clock tree's by default) counted by the port, register or gate at either end of their chain |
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
