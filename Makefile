SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

BLOCK ?= ctr_partition
NUM_CORES ?= 4
BUILD ?= build/$(BLOCK)
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_HOME := $(CURDIR)

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/$(BLOCK)/base
STAGE := $(WORK)/stage
CONFIG := flow/$(BLOCK)/config.mk

include flow/lib/platform.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' MAKE_TRACKS=$(MAKE_TRACKS) $(ORFS_ARGS)

RTL := $(or $(VERILOG_FILES),$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
	designs/$(BLOCK).json))
SDC := $(wildcard constraints/$(BLOCK)/*.sdc)
BLOCK_SDC_FILE := $(CURDIR)/constraints/$(BLOCK)/$(BLOCK).sdc

.PHONY: synth floorplan place cts grt route final views check-floorplan check-final check-cases elapsed clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
	$(ORFS) check-place
	$(ORFS) elapsed

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

check-floorplan:
	$(ORFS) check-floorplan

# the place-stage checks again on the final database, after the ECO stage's edits
check-final:
	$(ORFS) check-place CHECK_STAGE=6_final

elapsed:
	$(ORFS) elapsed

# stage settings
# Each stage reruns when its own section of the block's config.mk or the content of one of its
# input files changes, and not when a new checkout only gives the files new dates. Lines ahead of
# the first section label belong to synthesis, so they restart the whole flow.
INPUTS_synthesis = $(RTL) $(SDC) flow/lib/common.mk flow/lib/platform.mk
INPUTS_floorplan = $(wildcard $(addprefix flow/$(BLOCK)/,floorplan.tcl notch_keepout.tcl pdn.tcl pins.tcl tapcell.tcl)) \
	flow/lib/make_tracks.tcl flow/lib/place_pins.tcl flow/lib/scan_swap.tcl flow/lib/hier.tcl
INPUTS_placement = $(wildcard $(addprefix flow/$(BLOCK)/,anchor.tcl place_start.tcl global_place_end.tcl place_end.tcl)) \
	flow/lib/global_place_end.tcl flow/lib/scan_stitch.tcl flow/lib/post_place.tcl
INPUTS_clock_tree = $(wildcard flow/$(BLOCK)/clock.tcl) flow/lib/clock_start.tcl flow/lib/clock_sram.tcl \
	flow/lib/parasitics.tcl
INPUTS_routing = $(wildcard flow/$(BLOCK)/route_*.tcl)
INPUTS_eco = $(addprefix flow/lib/,eco.tcl eco_route.tcl eco_report.tcl extract.tcl route_point.tcl)
INPUTS_eco += $(wildcard $(addprefix flow/$(BLOCK)/,eco_clock.tcl eco_rounds.mk notch_keepout.tcl route_layers.tcl))

$(STAGE)/%.mk: FORCE
	@mkdir -p $(STAGE)
	@{ awk -v want='$*' 'BEGIN { section = "synthesis" } \
		/^# (synthesis|floorplan|placement|clock tree|routing|eco)$$/ { section = substr($$0, 3); gsub(/ /, "_", section) } \
		section == want' $(CONFIG); \
		for file in $(INPUTS_$*); do echo "# $$(md5sum < $$file | cut -c1-32) $$file"; done; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(RESULTS)/1_synth.odb: $(STAGE)/synthesis.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAGE)/floorplan.mk
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAGE)/placement.mk
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAGE)/clock_tree.mk
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAGE)/routing.mk
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_detail.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# eco
# The last violations are repaired on the routed database, ahead of the fill cells. Closing
# rounds then run on the routed database while the stage reads a slew violation on its extracted
# wires (settings ECO_ROUND_SLEW) or the router has left violations (ECO_ROUND_DRC), at most
# ECO_ROUNDS of them, with the settings of flow/BLOCK/eco_rounds.mk.
-include flow/$(BLOCK)/eco_rounds.mk
ECO_ROUNDS ?= 0
LOGS := $(WORK)/logs/asap7/$(BLOCK)/base
REPORTS := $(WORK)/reports/asap7/$(BLOCK)/base
ECO_LOGS := 5_2_eco 5_2_eco_route 5_2_eco_routed 5_2_eco_final

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_detail.odb $(STAGE)/eco.mk
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
	$(MAKE) --no-print-directory eco-close
	$(MAKE) --no-print-directory route-mend
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# The stage's reading after its route is the last FLW-0989 line of its route log, and the
# router's violations are the entries of its last report. Either one missing or unparsed stops
# the rounds. Each round keeps the logs of the pass before it with the suffix .passN.
ECO_SLEW_COUNT = sed -n 's/.*FLW-0989\] after the ECO: .*, \([0-9][0-9]*\) slew violations$$/\1/p' \
	$(LOGS)/5_2_eco_route.log | tail -1
# The stage's worst hold reading is the lower of the last two FLW-0985 lines, slow and fast.
ECO_HOLD_WNS = sed -n 's/.*FLW-0985\] after the ECO, [a-z]*: .*, hold WNS \(-\{0,1\}[0-9][0-9.]*\) ps$$/\1/p' \
	$(LOGS)/5_2_eco_route.log | tail -2 | sort -g | head -1
eco_round = for log in $(ECO_LOGS); do \
		test ! -f $(LOGS)/$$log.log || cp $(LOGS)/$$log.log $(LOGS)/$$log.log.$(1) || exit 1; done; \
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_detail.odb && \
	cp $(REPORTS)/5_eco_drc.rpt $(REPORTS)/5_route_drc.rpt && \
	$(ORFS) $(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
	$(ORFS) $(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

.PHONY: eco-close
eco-close:
	@pass=0; while true; do \
		test -f $(REPORTS)/5_eco_drc.rpt || { echo "FAIL eco-close: $(REPORTS)/5_eco_drc.rpt is missing"; exit 1; }; \
		slew=$$($(ECO_SLEW_COUNT)); \
		test -n "$$slew" || { echo "FAIL eco-close: no FLW-0989 reading in $(LOGS)/5_2_eco_route.log"; exit 1; }; \
		hold=$$($(ECO_HOLD_WNS)); \
		test -n "$$hold" || { echo "FAIL eco-close: no hold reading (FLW-0985) in $(LOGS)/5_2_eco_route.log"; exit 1; }; \
		held=$$(awk -v wns="$$hold" 'BEGIN { print (wns < 0) ? "missed" : "met" }'); \
		drc=$$(grep -c '^violation type' $(REPORTS)/5_eco_drc.rpt); \
		echo "eco-close: after pass $$pass: $$slew slew violations, $$drc router violations, hold WNS $$hold ps"; \
		if [ $$slew = 0 ] && [ $$drc = 0 ] && [ $$held = met ]; then exit 0; fi; \
		if [ $$pass -ge $(ECO_ROUNDS) ]; then echo "eco-close: $(ECO_ROUNDS) rounds left them for sign-off"; exit 0; fi; \
		if [ $$slew != 0 ] || [ $$held = missed ]; then settings='$(ECO_ROUND_SLEW)'; else settings='$(ECO_ROUND_DRC)'; fi; \
		echo "eco-close: round $$((pass + 1)) with $$settings"; \
		$(call eco_round,pass$$pass,$$settings) || exit 1; \
		pass=$$((pass + 1)); \
	done

# The rounds must stop on a route log without the stage's reading and on a missing router report,
# and the route mend on a missing database or report and on a router that wrote no new report
# (tests/cases/route_mend/unreadable.rpt is the report that the mend's script must stop on, run
# by hand on a routed database since it needs one).
# Runs make TARGET ($(1)) on each case ($(3)) of tests/cases/FOLDER ($(2)) copied as a build, with
# ORFS standing in as $(4), and fails unless every case fails.
target_cases = for case in $(3); do \
		rm -rf $(WORK)/cases/$(2)_$$case && cp -r tests/cases/$(2)/$$case $(WORK)/cases/$(2)_$$case && \
		! $(MAKE) --no-print-directory $(1) BLOCK=ctr_partition BUILD=$(WORK)/cases/$(2)_$$case ORFS=$(4) \
			> $(WORK)/cases/$(2)_$$case.log 2>&1 || exit 1; \
	done
.PHONY: check-eco-close-case
check-eco-close-case:
	mkdir -p $(WORK)/cases
	$(call target_cases,eco-close,eco_close,unparsed no_report no_hold,false)
	grep -q '^FAIL eco-close: no FLW-0989 reading' $(WORK)/cases/eco_close_unparsed.log
	grep -q '^FAIL eco-close: .*5_eco_drc.rpt is missing' $(WORK)/cases/eco_close_no_report.log
	grep -q '^FAIL eco-close: no hold reading' $(WORK)/cases/eco_close_no_hold.log
	@echo "check-eco-close-case: all three cases failed as expected"
	$(call target_cases,route-mend,route_mend,no_db no_report no_new_report,true)
	grep -q '^FAIL route-mend: .*5_2_route.odb is missing' $(WORK)/cases/route_mend_no_db.log
	grep -q '^FAIL route-mend: .*5_eco_drc.rpt is missing' $(WORK)/cases/route_mend_no_report.log
	grep -q '^FAIL route-mend: the router wrote no report' $(WORK)/cases/route_mend_no_new_report.log
	@echo "check-eco-close-case: the route mend's three cases failed as expected"

# Router violations against an obstruction edge that the closing rounds left are routed again
# with the via layers beside the edge blocked (flow/lib/route_mend.tcl). The router's new report
# replaces its last one, which is kept with the suffix .mend like the logs of the pass before;
# what the router still reports is left for sign-off. A routed database fixed by hand takes
# `make route-mend`, then the fill, final and GDS steps (make orfs-do-5_3_fillcell ... orfs-do-gds).
# Other nets' wires within ROUTE_MEND_REACH um of a strip, and ROUTE_MEND_SPAN um of its marker
# along the edge, are routed again with the marker's nets.
ROUTE_MEND_REACH ?= 0.2
ROUTE_MEND_SPAN ?= 10
.PHONY: route-mend
route-mend:
	@test -s $(RESULTS)/5_2_route.odb || { echo "FAIL route-mend: $(RESULTS)/5_2_route.odb is missing"; exit 1; }
	@test -f $(REPORTS)/5_eco_drc.rpt || { echo "FAIL route-mend: $(REPORTS)/5_eco_drc.rpt is missing"; exit 1; }
	@if ! grep -q 'obstruction:' $(REPORTS)/5_eco_drc.rpt; then \
		echo "route-mend: no router violation against an obstruction"; exit 0; fi; \
	for log in $(ECO_LOGS); do test ! -f $(LOGS)/$$log.log || cp $(LOGS)/$$log.log $(LOGS)/$$log.log.mend || exit 1; done; \
	mv $(REPORTS)/5_eco_drc.rpt $(REPORTS)/5_eco_drc.rpt.mend && \
	cp $(REPORTS)/5_eco_drc.rpt.mend $(REPORTS)/5_eco_drc.rpt && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend.tcl RUN_LOG_NAME_STEM=5_2_mend_add MEND_STEP=add \
		ROUTE_MEND_REACH=$(ROUTE_MEND_REACH) ROUTE_MEND_SPAN=$(ROUTE_MEND_SPAN) && \
	rm $(REPORTS)/5_eco_drc.rpt && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend.tcl RUN_LOG_NAME_STEM=5_2_mend_remove MEND_STEP=remove || exit 1; \
	test -f $(REPORTS)/5_eco_drc.rpt || { echo "FAIL route-mend: the router wrote no report"; exit 1; }; \
	echo "route-mend: $$(grep -c '^violation type' $(REPORTS)/5_eco_drc.rpt) router violations after the mend"

# A further ECO round by hand on the routed database of the last one, with its settings on make's
# command line (ECO_ROUTE_ALL=0 routes only the nets that it touches and those that the router
# left with violations). The routed database becomes the detailed route and the router's last
# report its violations; the last round's ECO logs are kept with the suffix .prev.
.PHONY: eco-round
eco-round:
	@test -s $(RESULTS)/5_2_route.odb || { echo "FAIL eco-round: $(RESULTS)/5_2_route.odb is missing"; exit 1; }
	@test -f $(REPORTS)/5_eco_drc.rpt || { echo "FAIL eco-round: $(REPORTS)/5_eco_drc.rpt is missing"; exit 1; }
	$(call eco_round,prev,)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# hand-off views
# The views are written from the final database as it stands: a rule on it would rerun every
# stage whose inputs changed since, so `make final views` builds it first. Each Liberty view is
# written in a session that holds its corner alone, each mode's SDC in a session of its own, and
# all of them into a new folder, whose files replace the last ones only once every view is in it
# and only where their content differs, so that a view written again unchanged keeps its date
# and does not start the top's flow again. The
# kit has one set of extraction rules, so every corner's SPEF is the final extraction.
VIEWS := $(WORK)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl VIEW_DB=$(RESULTS)/6_final.odb \
	VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(BLOCK_SDC_FILE) VIEW_DIR=$(VIEWS).new \
	$(if $(filter ctr_top,$(BLOCK)),VIEW_LIB_DIR=$(ABSTRACT))
VIEW_FILES = $(BLOCK).gds $(BLOCK).lef $(BLOCK).v $(foreach mode,$(VIEW_MODES),$(BLOCK)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib $(BLOCK)_$(corner).spef $(BLOCK)_$(corner).clock)
# The top's netlist instantiates the partition, so the partition's netlist and SPEF come along.
VIEW_PARTITION_FILES = $(if $(filter ctr_top,$(BLOCK)),ctr_partition.v \
	$(foreach corner,$(VIEW_CORNERS),ctr_partition_$(corner).spef))

views:
	@for file in $(addprefix $(RESULTS)/6_final.,odb spef v gds); do \
		test -s $$file || { echo "FAIL views: $$file is missing (make final)"; exit 1; }; done
	rm -rf $(VIEWS).new
	mkdir -p $(VIEWS).new $(WORK)/cases
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_RUN) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
		cp $(RESULTS)/6_final.spef $(VIEWS).new/$(BLOCK)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		$(VIEW_RUN) VIEW_MODE=$$mode RUN_LOG_NAME_STEM=views_$$mode || exit 1; \
	done
	cp $(RESULTS)/6_final.v $(VIEWS).new/$(BLOCK).v
	cp $(RESULTS)/6_final.gds $(VIEWS).new/$(BLOCK).gds
	$(if $(VIEW_PARTITION_FILES),cp $(addprefix $(PARTITION_VIEWS)/,$(VIEW_PARTITION_FILES)) $(VIEWS).new/)
	! tclsh flow/lib/check_view_corners.tcl $(addprefix tests/cases/view_corners/,slow.lib typical.lib fast.lib) \
		> $(WORK)/cases/view_corners.log
	grep -q '^FAIL corners: out_valid' $(WORK)/cases/view_corners.log
	tclsh flow/lib/check_view_corners.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS).new/$(BLOCK)_$(corner).lib)
	@for file in $(VIEW_FILES) $(VIEW_PARTITION_FILES); do \
		test -s $(VIEWS).new/$$file || { echo "FAIL views: $$file was not written"; exit 1; }; done
	@mkdir -p $(VIEWS) && new=$$(ls $(VIEWS).new) && \
	for file in $$(ls $(VIEWS)); do case " $$(echo $$new) " in *" $$file "*) ;; *) rm -f $(VIEWS)/$$file ;; esac; done && \
	for file in $$new; do cmp -s $(VIEWS).new/$$file $(VIEWS)/$$file || cp $(VIEWS).new/$$file $(VIEWS)/$$file || exit 1; done
	rm -rf $(VIEWS).new
	ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES) $(VIEW_PARTITION_FILES))

# The partition's abstract must keep its L: with the notch left unnamed, the final database
# gives a rectangle, and the view must stop. The reader of the mean clock arrival must stop on a
# file without the clock and on a line it can't parse.
.PHONY: check-views-case
check-views-case:
	mkdir -p $(WORK)/cases
	for case in no_clock unparsed; do \
		! FLOW_LIB=$(CURDIR)/flow/lib CLOCK_FILE=$(CURDIR)/tests/cases/mean_arrival/$$case.clock \
			openroad -no_init -no_splash -exit tests/cases/mean_arrival/read.tcl \
			> $(WORK)/cases/mean_arrival_$$case.log 2>&1 || exit 1; \
	done
	grep -q 'FLW-1040' $(WORK)/cases/mean_arrival_no_clock.log
	grep -q 'FLW-1041' $(WORK)/cases/mean_arrival_unparsed.log
	! $(VIEW_RUN) VIEW_DIR=$(WORK)/cases/views_case VIEW_CORNER=slow NOTCH_AREA= \
		RUN_LOG_NAME_STEM=views_case > $(WORK)/cases/views_case.log 2>&1
	grep -q 'FLW-1033' $(WORK)/cases/views_case.log

# fault cases
# Each case must fail its check with the finding named beside it.
expect_failure = mkdir -p $(WORK)/cases && ! $(ORFS) $(1) $(2) > $(WORK)/cases/$(basename $(notdir $(2))).log 2>&1 \
	&& grep -q '$(3)' $(WORK)/cases/$(basename $(notdir $(2))).log

check-cases: place
	$(call expect_failure,check-place,BLOCK_SDC=$(CURDIR)/tests/cases/unmatched_name.sdc,^FAIL sdc:)
	$(call expect_failure,check-place,BLOCK_SDC=$(CURDIR)/tests/cases/tcl_error.sdc,^FAIL sdc: read_sdc stopped)
	$(call expect_failure,check-place,BLOCK_SDC=$(CURDIR)/tests/cases/unconstrained_output.sdc,^FAIL constrained:)
	$(call expect_failure,check-place,CHECK_EDIT=$(CURDIR)/tests/cases/macro_overlap.tcl,^FAIL macro:)
	$(call expect_failure,check-place,CHECK_EDIT=$(CURDIR)/tests/cases/open_supply.tcl,^FAIL supply:)
	$(call expect_failure,check-place,SLVT_LIMIT=0,^FAIL slvt:)
	$(call expect_failure,check-place,CHANNEL_DENSITY_LIMIT=1,^FAIL channel:)
	$(call expect_failure,check-floorplan,CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_faults.tcl,^FAIL  clock pin:)
	$(call expect_failure,check-floorplan,CHECK_EDIT=$(CURDIR)/tests/cases/pin_near_strap.tcl,^FAIL  pin clearance: 1 of .* tip 0.007 um)

clean:
	rm -rf $(WORK)

orfs-%:
	$(ORFS) $*

# top level
# ctr_top is synthesized around the partition's port list, so its netlist needs nothing from the
# partition's flow. Its floorplan takes the partition's abstract: the routed partition's views,
# or for an early start a view written from the partition's database at PARTITION_STAGE. Each
# new abstract links the netlist to it again.
ifeq ($(BLOCK),ctr_top)
PARTITION_BUILD ?= build/ctr_partition
PARTITION_STAGE ?= 6_final
PARTITION_DB := $(abspath $(PARTITION_BUILD))/results/asap7/ctr_partition/base/$(PARTITION_STAGE).odb
PARTITION_SDC ?= $(CURDIR)/constraints/ctr_partition/ctr_partition.sdc
# The GDS merge takes the partition's layout from PARTITION_GDS once that file exists.
export PARTITION_GDS ?= $(CURDIR)/build/ctr_partition/results/asap7/ctr_partition/base/6_final.gds
ABSTRACT := $(WORK)/abstract
# Hold is repaired before the ECO stage only against the routed partition's views.
export TOP_HOLD_REPAIR := $(if $(filter 6_final,$(PARTITION_STAGE)),1,0)

.PHONY: abstract
abstract: $(ABSTRACT)/ctr_partition.lef

# The partition's port list is read again when the content of its RTL or of the script changes,
# not when a new checkout gives them new dates.
INPUTS_ports = rtl/ctr_partition.v flow/ctr_top/ports.tcl

$(WORK)/ports/ctr_partition.v: $(STAGE)/ports.mk
	@mkdir -p $(@D)
	yosys -q -p 'read_verilog -lib rtl/ctr_partition.v; write_verilog -blackboxes $@'

$(WORK)/ports/ctr_partition.lef: $(WORK)/ports/ctr_partition.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/ports.tcl RUN_LOG_NAME_STEM=ports

$(RESULTS)/1_synth.odb: $(WORK)/ports/ctr_partition.v $(WORK)/ports/ctr_partition.lef

ifeq ($(PARTITION_STAGE),6_final)
# A routed partition gives the top its hand-off views.
# The abstract is taken again when the LEF, a Liberty view or a mean clock arrival changes: the
# views keep their dates when written again unchanged.
PARTITION_VIEWS := $(abspath $(PARTITION_BUILD))/views
PARTITION_TIMING_VIEWS := $(foreach corner,fast typical slow,\
	$(addprefix $(PARTITION_VIEWS)/ctr_partition_$(corner).,lib clock))
$(PARTITION_VIEWS)/ctr_partition.lef $(PARTITION_TIMING_VIEWS) &:
	$(MAKE) --no-print-directory views BLOCK=ctr_partition BUILD=$(PARTITION_BUILD)

$(ABSTRACT)/ctr_partition.lef: $(PARTITION_VIEWS)/ctr_partition.lef $(PARTITION_TIMING_VIEWS)
	@mkdir -p $(ABSTRACT)
	cp $(PARTITION_TIMING_VIEWS) $(ABSTRACT)
	cp $< $@
	if [ -f $(RESULTS)/1_2_yosys.v ]; then $(ORFS) do-1_synth; fi
else
$(ABSTRACT)/ctr_partition.lef: $(PARTITION_DB) $(PARTITION_SDC) flow/ctr_top/abstract.tcl flow/lib/hier.tcl \
		flow/lib/block_clock.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		ABSTRACT_CORNER=fast PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		ABSTRACT_CORNER=typical PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		ABSTRACT_CORNER=slow PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)
	if [ -f $(RESULTS)/1_2_yosys.v ]; then $(ORFS) do-1_synth; fi
endif

$(RESULTS)/2_floorplan.odb: $(ABSTRACT)/ctr_partition.lef

INPUTS_placement += flow/lib/scan_stitch_domains.tcl
INPUTS_clock_tree += flow/ctr_top/clock_start.tcl flow/lib/block_clock.tcl
INPUTS_routing += flow/ctr_top/spine.tcl
INPUTS_eco += flow/ctr_top/fill_start.tcl

# Cells against the partitions' outlines, on the database of OUTLINE_STAGE; the case must fail.
OUTLINE_STAGE ?= 6_final
.PHONY: check-outlines check-outline-case
check-outlines:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_outlines.tcl RUN_LOG_NAME_STEM=check_outlines \
		OUTLINE_STAGE=$(OUTLINE_STAGE)

check-outline-case:
	mkdir -p $(WORK)/cases
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_outlines.tcl RUN_LOG_NAME_STEM=outline_case \
		OUTLINE_STAGE=$(OUTLINE_STAGE) CHECK_EDIT=$(CURDIR)/tests/cases/ctr_top_cell_on_partition.tcl \
		> $(WORK)/cases/outline_case.log 2>&1
	grep -q '^FAIL outlines:' $(WORK)/cases/outline_case.log

# The stitch must refuse chains over the limit.
.PHONY: check-scan-limit
check-scan-limit: $(RESULTS)/2_floorplan.odb
	mkdir -p $(WORK)/cases
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_over_limit.tcl RUN_LOG_NAME_STEM=scan_over_limit \
		> $(WORK)/cases/scan_over_limit.log 2>&1
	grep -q 'FLW-1004' $(WORK)/cases/scan_over_limit.log

# timing by mode
# Each mode and corner is timed on the database of TIMING_STAGE, in a session of its own.
TIMING_STAGE ?= 3_place

.PHONY: timing-modes
timing-modes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_modes.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) \
		TIMING_STAGE=$(TIMING_STAGE)

endif
include scripts/flat_timing.mk tests/scan_shift/scan.mk
include ci.mk
