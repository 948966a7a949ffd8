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

.PHONY: synth floorplan place check-floorplan check-cases elapsed clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
	$(ORFS) check-place
	$(ORFS) elapsed

check-floorplan:
	$(ORFS) check-floorplan

elapsed:
	$(ORFS) elapsed

# stage settings
# Each stage reruns when its own section of the block's config.mk changes. Lines ahead of the
# first section label belong to synthesis, so they restart the whole flow.
$(STAGE)/%.mk: FORCE
	@mkdir -p $(STAGE)
	@awk -v want='$*' 'BEGIN { section = "synthesis" } \
		/^# (synthesis|floorplan|placement|clock tree|routing|eco)$$/ { section = substr($$0, 3) } \
		section == want' $(CONFIG) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(RESULTS)/1_synth.odb: $(STAGE)/synthesis.mk $(RTL) $(SDC) flow/lib/common.mk flow/lib/platform.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAGE)/floorplan.mk \
		$(wildcard $(addprefix flow/$(BLOCK)/,floorplan.tcl pdn.tcl pins.tcl)) \
		flow/lib/make_tracks.tcl flow/lib/place_pins.tcl flow/lib/scan_swap.tcl
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAGE)/placement.mk \
		$(wildcard flow/$(BLOCK)/anchor.tcl) flow/lib/global_place_end.tcl flow/lib/scan_stitch.tcl \
		flow/lib/post_place.tcl
	$(ORFS) do-place

# fault cases
# Each case must fail its check with the finding named beside it.
expect_failure = mkdir -p $(WORK)/cases && ! $(ORFS) $(1) $(2) > $(WORK)/cases/$(basename $(notdir $(2))).log 2>&1 \
	&& grep -q '$(3)' $(WORK)/cases/$(basename $(notdir $(2))).log

check-cases: place
	$(call expect_failure,check-place,BLOCK_SDC=$(CURDIR)/tests/cases/unmatched_name.sdc,^FAIL sdc:)
	$(call expect_failure,check-place,BLOCK_SDC=$(CURDIR)/tests/cases/unconstrained_output.sdc,^FAIL constrained:)
	$(call expect_failure,check-place,CHECK_EDIT=$(CURDIR)/tests/cases/macro_overlap.tcl,^FAIL macro:)
	$(call expect_failure,check-place,CHECK_EDIT=$(CURDIR)/tests/cases/open_supply.tcl,^FAIL supply:)
	$(call expect_failure,check-floorplan,CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_faults.tcl,^FAIL  clock pin:)

clean:
	rm -rf $(WORK)

orfs-%:
	$(ORFS) $*

# top level
# ctr_top is synthesized around the partition's port list, so its netlist needs nothing from the
# partition's flow. Its floorplan takes the partition's abstract, written from the partition's
# database at PARTITION_STAGE, and each new abstract links the netlist to it again.
ifeq ($(BLOCK),ctr_top)
PARTITION_BUILD ?= build/ctr_partition
PARTITION_STAGE ?= 3_place
PARTITION_DB := $(abspath $(PARTITION_BUILD))/results/asap7/ctr_partition/base/$(PARTITION_STAGE).odb
PARTITION_SDC ?= $(CURDIR)/constraints/ctr_partition/ctr_partition.sdc
ABSTRACT := $(WORK)/abstract

.PHONY: abstract
abstract: $(ABSTRACT)/ctr_partition.lef

$(WORK)/ports/ctr_partition.v: rtl/ctr_partition.v
	@mkdir -p $(@D)
	yosys -q -p 'read_verilog -lib $<; write_verilog -blackboxes $@'

$(WORK)/ports/ctr_partition.lef: $(WORK)/ports/ctr_partition.v flow/ctr_top/ports.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/ports.tcl RUN_LOG_NAME_STEM=ports

$(RESULTS)/1_synth.odb: $(WORK)/ports/ctr_partition.v $(WORK)/ports/ctr_partition.lef

$(ABSTRACT)/ctr_partition.lef: $(PARTITION_DB) $(PARTITION_SDC) flow/ctr_top/abstract.tcl flow/lib/hier.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		ABSTRACT_CORNER=fast PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		ABSTRACT_CORNER=typical PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ctr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		ABSTRACT_CORNER=slow PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=$(PARTITION_SDC)
	if [ -f $(RESULTS)/1_2_yosys.v ]; then $(ORFS) do-1_synth; fi

$(RESULTS)/2_floorplan.odb: $(ABSTRACT)/ctr_partition.lef flow/ctr_top/tapcell.tcl flow/lib/hier.tcl

$(RESULTS)/3_place.odb: flow/ctr_top/place_start.tcl flow/ctr_top/place_end.tcl
endif
include ci.mk
