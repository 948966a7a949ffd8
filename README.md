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
layer colours without text labels by `scripts/gds_picture.py` (1200 pixels wide), from the
signed-off partition of the RTL of afcaec1 in the release run of `make signoff`
(`runs/rtl_faults.rst`).

![routed top](doc/images/ctr_top_routed.png)

The routed top's GDS with the four partitions merged, without the supply straps on M8 and M9
(`scripts/gds_picture.py GDS PNG 1400 80,85,88,90,98,100,235`), of the RTL of cf04e63, started early on the partition's
global-route abstract and taken through its ECO stage and two further rounds on the partition's
final views (`runs/top_closing.rst`). The SRAMs are empty cells, as the kit has no layout for
them.

**The partition of the present RTL is signed off; the top is not, and the design is not.** The
RTL is frozen at commit afcaec1 (the plan, RTL freeze). It mends six faults: five that simulation
at the ports found in the RTL of commit cf04e63 (a partition that stopped for good when a late
record was dropped during a gap release, line B's record dropped beside a venue's first record or
a skip, a ring response answered normally after `rst_n` asserted, a recovery channel that carried
two beats in three cycles into one partition, and drop counts lost above one drop a cycle), and
one found after the first freeze at abe7b37 by a bench case, in which a late copy of the number
256 below a released one cleared that number's release mark. Each has a bench case that fails
without its mend, and the partition has eight ports more, since `event_drop` now carries a count
(`runs/rtl_faults.rst`).

`make signoff` of the RTL of afcaec1 last ran from a clean clone of commit 23fb87b, brought to
97b657f before its top steps began. Its partition went through its ECO stage and three closing
rounds with one M2 spacing marker left beside the notch keep-out, which the route mend
(`make route-mend`) then routed clean. Its whole sign-off run gave SIGNOFF PASS (28 items), with
setup +9.1 ps and hold +5.4 ps, and its scan shift, clock and place-stage checks passed, all
figure for figure as in the run before it. The top's flow, on the partition's final views, read
setup +10.7 ps and hold +0.1 ps on its extracted wires after its first closing round, with one
slew violation, and its second round was stopped by the end of the machine's session. The top's
final database, its sign-off, flat timing of the two levels and the four-state reset step have
not run on this layout. No `runs/checks.csv` has been written, as no `make signoff` has reached
its end. The top's hand-off views, GDS and picture are those of the RTL of cf04e63, which carry
the five faults that afcaec1 mends (`runs/rtl_faults.rst`).

The partition's figures in the table below are those of this release run where they name
afcaec1. The top's layout figures come from the layouts of the RTL of commit cf04e63 and are a
record of that RTL, not of the present design. There, the top, started early on the partition's
global-route abstract, passed 26 of its checks, with setup +22.8 ps and hold +2.3 ps, and missed
DRC on 10 M5.S.2 markers at four of the partition's notch pins, and flat timing of the two levels
missed hold at the fast corner by 2.0 ps on one path. The flow has since moved the notch pins to
the wide-strap spacing, which the partition of afcaec1 carries, and ends each clock flight in a
buffer beside the partition's clock pin, with which flat timing of a test top met hold at the
fast corner by 1.1 ps (`runs/clean_build.rst`). Release 1.0 has not been made.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | RTL of afcaec1: sign-off (whole, SIGNOFF PASS) in the release run of `make signoff`: setup +9.1 ps, hold +5.4 ps (setup -8.5 ps at placement with ideal clocks). RTL of cf04e63: SIGNOFF PASS from a clean clone, setup +17.7 ps, hold +7.6 ps | runs/rtl_faults.rst, runs/clean_build.rst |
| core clock, top | same | not signed off on the RTL of afcaec1. RTL of cf04e63: whole sign-off run on the early-started top after its second ECO round, with the partition's final views: setup +22.8 ps, hold +2.3 ps, both modes (after its first round +14.7 and +2.3 ps) | runs/top_closing.rst |
| output rate | 1000 records per kilocycle | 1000 | bench, run workload |
| latency | at most 13 cycles | 10 | bench, run idle_latency |
| partition cells | 25,000 estimated, 50,000 planned in the limits | RTL of afcaec1: 62,219 synthesized, 65,083 at sign-off, 11,729 of them scan flops; 1,684 hold buffers after the clock tree, 2,133 in the routed partition, 1,815 of them between an input port and a register | runs/rtl_faults.rst |
| top cells (hub) | 14,000 estimated, 28,000 planned in the limits | RTL of cf04e63: 28,783 synthesized, 5,631 flops | runs/top_floorplan.rst |
| partition utilization | 52% of the L's free area | RTL of afcaec1: 51.1% at placement, 53.9% at sign-off (9,839 of 18,270 um2, fill and decap left out); outline 29,860 um2 against the 30,000 um2 goal | runs/rtl_faults.rst, runs/partition_outline.rst |
| channel density | at most 65% | RTL of afcaec1: 54.1% and 54.7% on the final database, fill and decap left out | runs/rtl_faults.rst |
| SLVT share | at most 25% of cells | RTL of afcaec1: partition 11.0% on its final database (`make check-final`); the top's final database has not been reached | runs/rtl_faults.rst |
| scan chains | 8 per partition, 4 at the top, at most 1,500 flops | RTL of afcaec1: partition 8 chains of at most 1,467, shift simulation passes on the signed-off partition. RTL of cf04e63: top 4 chains of at most 1,408 with lockup latches, shift simulation passes all 36 chains of the routed top | runs/rtl_faults.rst, runs/top_route.rst |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 20 of 20 (2 more proved equivalent); top 27 of 30 and 17 of 20 (RTL of commit afcaec1, `make ci` on d297257) | make ci |
| line and branch coverage | 90% | partition 100% of lines, 99.57% of branches; top 100% and 99.52% (RTL of commit afcaec1, `make ci` on d297257) | make ci |
| power | none set | RTL of afcaec1: partition 37.66 mW at the workload's activity (typical), 23.3 mW of it the SRAMs' estimate. RTL of cf04e63: top 163.5 mW after its second ECO round, each partition counted with the 37.43 mW of its own run (13.8 mW for the top's own cells) | runs/rtl_faults.rst, runs/top_closing.rst, runs/top_signoff.rst |
| clock-pin slew | 320 ps in the SDC | RTL of afcaec1: partition within sign-off's electrical and clock items, clock slew at most 46.0 ps. RTL of cf04e63: top (after its second ECO round, splits halfway along the route): no data pin over 320 ps, clock slew within its limit | runs/rtl_faults.rst, runs/top_closing.rst |
| static IR drop | 1.0% partition, 2.0% top | RTL of afcaec1: partition 0.77% (VDD) and 0.64% (VSS) in its whole sign-off run. RTL of cf04e63: top 0.585% and 0.586% after its second ECO round; the SRAMs' 3 mW each is an estimate | runs/rtl_faults.rst, runs/top_closing.rst |
| setup and hold, extracted, flat | met | not run on the layouts of afcaec1. RTL of cf04e63: partition after its two rounds in the top after its second ECO round: func SS setup +5.0 ps, hold +20.9 ps; func FF hold -2.0 ps (1 endpoint); shift SS hold +23.6 ps, FF -2.0 ps (1) | `make flat-timing FLAT_BUILD=build/flat_timing_r11`, runs/top_closing.rst |
| DRC, LVS, antennas | clean | RTL of afcaec1: partition LVS passes, DRC passes on its 62 windows, no router violation after the route mend. RTL of cf04e63: top (after its second ECO round) no router violation, LVS passes; DRC on 270 of 1,350 windows gives 10 M5.S.2 markers at four of the partition's notch pins, 7 nm from its M5 straps, which the pin rows of the partition of afcaec1 avoid; no top has been built on it yet. Antennas N/A (the kit has none) | runs/rtl_faults.rst, runs/top_closing.rst |

Figures from the bench come from `signoff run --only bench,coverage,mutants` on the committed
RTL and bench. Placement and routing figures rest on the SRAM's abstract and typical-only timing
view and are estimates.

## What is closed and what is open

Closed: the interface specification and plan, the review table with its covering runs, the full
RTL of both levels, frozen at commit afcaec1 (the plan, RTL freeze), the self-checking testbench
(twelve runs, all passing at both levels, the partition tested where it stands in the top) with
both mutant bars and coverage met, two Murphi models of the venue protocol and the leaf pipeline
(`make model`) whose counterexamples are bench cases, the four-state reset check, the check that
the partition's SDC matches its frozen sums, the partition's outline at the specification's
utilization, which the floorplan and placement checks hold, and the one rebudget of the
partition's port budgets (the plan, Partition port budgets). The flow of each level reaches GDS
through an ECO stage that times the routed block as sign-off does (the flow's cell names made
flat before extraction, the block's SDC read again on the extracted tree, estimates under the
SPEF for the nets it changes, with a quarter more wire resistance and capacitance on the
partition), applies the level's own edits (clock-gate clones, the notch's keep-out; at the top,
the hub's clock against the partitions' mean), moves wire buffers that stand off their nets' path
onto it, repairs, splits nets still over the slew limit (at the top halfway along the routed
wire), and routes again, then runs closing rounds on the routed database while its own reading
finds a slew violation or hold below zero, or the router has left violations (`make eco-close`,
also run by hand as `make eco-round`), and last routes again any net that the router left against
an obstruction edge with the vias on the edge's last track blocked (`make route-mend`). `make signoff` also runs the place-stage checks (legality,
macros, supplies, SLVT share against 25%) on each level's final database.

Open items stand in `signoff/pending`, each with its figure. The partition of the frozen RTL is
signed off; the top is to be laid out on it and signed off, and the top's DRC, its flat hold and
the views behind the integration notes are known only on the layouts of cf04e63 (see above). No
`make signoff` from a clean checkout has finished at both levels, and release 1.0 has not been
made. The top's abstract takes the partition's views again when its LEF, a Liberty view or a
mean clock arrival changes, and the top's flow then starts again from its floorplan. Also open: the placement check's
padding and sign-off's macro check, which read each partition's bounding box even with its L on
the OVERLAP layer (faults of the tools, tried again with signoff 1.6d: the project's
`make check-outlines` and the flow's place check stand in); the top's surviving mutants, which no
port can see, only a reset shorter than its minimum could show, or whose outcome the
specification leaves open; and the partition's hold buffers, which sit nearly all on input-port
paths. The bench's twelve runs took 78 s at the top and 93 s at the partition in `make ci` on
commit d297257, on a machine that was also routing both levels, over the 40 s that sign-off's
function guide asks. Each ring access now follows the last response at the earliest edge that
the interface specification allows (Register ring), which took the simulated cycles from 274,080
to 230,856; a profile of the simulation put about 90% of its time in the RTL's 256-slot loops, so the bench alone can't
reach 40 s. The runs have not been timed on a quiet machine.

## Building

Tools needed: `signoff` (the project's sign-off command, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for
the protocol models (installed by `make model`). The repository builds from its own checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the four-state reset check, the partition through placement with its own checks, the floorplan and scan target check, and the early constraint checks of both levels, side by side |
| `make place`, `cts`, `grt`, `route`, `final BLOCK=...` | the flow of a level through each stage into `build/BLOCK`; `route` ends with the scripted ECO stage and its closing rounds (`flow/BLOCK/eco_rounds.mk`), and `final` writes the GDS |
| `make route-mend BLOCK=...` | run by the ECO stage after its closing rounds: router violations against an obstruction edge are routed again with the via cuts on the last track beside the edge blocked, together with the other signal nets' wires beside that track (`flow/lib/route_mend.tcl`); on a routed database by hand, it is followed by `make orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc orfs-do-finish orfs-do-gds` |
| `make eco-round BLOCK=... ECO_...=...`, `make check-eco-close-case` | a further ECO round on a level's routed database, with the round's settings on make's command line (`ECO_ROUTE_ALL=0` routes again only the nets that it touches and those with router violations); the closing rounds' three fault cases |
| `make views BLOCK=ctr_partition`, `make views BLOCK=ctr_top`, `make check-views-case` | the hand-off views from the final database into `BUILD/views`: GDS, LEF (the partition's with its L), Liberty at the slow, typical and fast corners (one corner a session, without the port driver, checked to be in corner order), netlist, SPEF at each corner and SDC of each mode (`func`, `shift`); the top's also carry the partition's netlist and SPEF from the views of `PARTITION_BUILD`; the case stops a partition view whose outline has lost its L |
| `make signoff` | both levels to GDS at 8 threads with their hand-off views, `signoff run` whole at each level (the partition's beside the top's flow), the project's own checks, and `runs/signoff.csv` (written by sign-off) and `runs/checks.csv` |
| `make check-final BLOCK=...` | the place-stage checks (legality with each partition's padding markers left out, macros, supplies, SLVT share, and on the partition the SRAM channels' density, with fill and decap cells left out of the areas) on the level's final database, run by `make signoff` |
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
