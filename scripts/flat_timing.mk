# flat timing
# FLAT_PARASITICS = estimated times the placed databases with wires estimated from placement. It
# serves development only, and every figure that it prints says so.
FLAT_PARASITICS ?= extracted
FLAT_BUILD ?= build/flat_timing/$(FLAT_PARASITICS)
FLAT_WORK := $(abspath $(FLAT_BUILD))
FLAT_SDC ?= constraints/ctr_top/ctr_top.sdc
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
TOP_RESULTS ?= build/ctr_top/results/asap7/ctr_top/base
PARTITION_RESULTS ?= build/ctr_partition/results/asap7/ctr_partition/base

# ASAP7 has one set of extraction rules, so the flow writes one SPEF for each level and both
# corners read it. A corner's own SPEF can be given in its variable.
ifeq ($(FLAT_PARASITICS),extracted)
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
TOP_SPEF_slow ?= $(TOP_RESULTS)/6_final.spef
TOP_SPEF_fast ?= $(TOP_RESULTS)/6_final.spef
PARTITION_SPEF_slow ?= $(PARTITION_RESULTS)/6_final.spef
PARTITION_SPEF_fast ?= $(PARTITION_RESULTS)/6_final.spef
else ifeq ($(FLAT_PARASITICS),estimated)
TOP_PLACED_DB ?= $(TOP_RESULTS)/3_place.odb
PARTITION_PLACED_DB ?= $(PARTITION_RESULTS)/3_place.odb
TOP_NETLIST ?= $(FLAT_WORK)/placed/ctr_top.v
PARTITION_NETLIST ?= $(FLAT_WORK)/placed/ctr_partition.v
TOP_SPEF_slow ?= $(FLAT_WORK)/placed/ctr_top.spef
TOP_SPEF_fast ?= $(FLAT_WORK)/placed/ctr_top.spef
PARTITION_SPEF_slow ?= $(FLAT_WORK)/placed/ctr_partition.spef
PARTITION_SPEF_fast ?= $(FLAT_WORK)/placed/ctr_partition.spef
else
$(error FLAT_PARASITICS is extracted or estimated)
endif

FLAT_INPUTS := $(TOP_NETLIST) $(PARTITION_NETLIST) $(sort $(TOP_SPEF_slow) $(TOP_SPEF_fast) \
	$(PARTITION_SPEF_slow) $(PARTITION_SPEF_fast)) $(FLAT_SDC) scripts/flat_timing/flat_timing.tcl
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner)))

# The cell lists are the platform's for the partition's threshold voltages, with its SRAM. The
# platform is asked by a plain make without this run's flags, so that make -n runs nothing.
FLAT_ORFS = env -u MAKEFLAGS -u MFLAGS make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ctr_partition/config.mk WORK_HOME=$(FLAT_WORK)/orfs
liberty_slow = $$($(FLAT_ORFS) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')
liberty_fast = $$($(FLAT_ORFS) print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')

# session: mode, corner, output folder, then any setting to override
flat_session = mkdir -p $(3) && env FLAT_MODE=$(1) FLAT_CORNER=$(2) OUT_DIR=$(3) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) LIBERTY="$(liberty_$(2))" \
	TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	TOP_SPEF=$(TOP_SPEF_$(2)) PARTITION_SPEF=$(PARTITION_SPEF_$(2)) TOP_SDC=$(FLAT_SDC) $(4) \
	sta -no_splash -threads 4 -exit scripts/flat_timing/flat_timing.tcl > $(3)/flat.log 2>&1

.PHONY: flat-timing rebudget check-flat-cases

flat-timing: $(FLAT_WORK)/flat_timing.csv
	@cat $(addsuffix /summary.txt,$(FLAT_SESSIONS))

$(FLAT_WORK)/%/groups.csv: $(FLAT_INPUTS)
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D)) \
		|| { grep '^FAIL' $(@D)/flat.log; exit 1; }
	@grep -E '^(func|shift) ' $(@D)/flat.log

$(FLAT_WORK)/flat_timing.csv: $(addsuffix /groups.csv,$(FLAT_SESSIONS))
	{ echo mode,corner,check,instance,group,direction,worst_slack_ps,external_ps,limit_ps,worst_pin,parasitics; \
		cat $^; } > $@.new
	mv $@.new $@

# Each level is written under a new name and moved in place once the run has passed.
placed_views = mkdir -p $(FLAT_WORK)/placed && env PLACED_DB=$(2) OUT_NETLIST=$(FLAT_WORK)/placed/$(1).v.new \
	OUT_SPEF=$(FLAT_WORK)/placed/$(1).spef.new LIBERTY="$(liberty_slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_splash -threads 4 -exit scripts/flat_timing/estimate.tcl > $(FLAT_WORK)/placed/$(1).log 2>&1 \
	&& mv $(FLAT_WORK)/placed/$(1).v.new $(FLAT_WORK)/placed/$(1).v \
	&& mv $(FLAT_WORK)/placed/$(1).spef.new $(FLAT_WORK)/placed/$(1).spef

$(FLAT_WORK)/placed/ctr_top.v $(FLAT_WORK)/placed/ctr_top.spef &: $(TOP_PLACED_DB) scripts/flat_timing/estimate.tcl
	$(call placed_views,ctr_top,$(TOP_PLACED_DB))

$(FLAT_WORK)/placed/ctr_partition.v $(FLAT_WORK)/placed/ctr_partition.spef &: $(PARTITION_PLACED_DB) scripts/flat_timing/estimate.tcl
	$(call placed_views,ctr_partition,$(PARTITION_PLACED_DB))

# rebudget
# The table goes to standard output, or to the file that REBUDGET_OUT names.
rebudget: $(FLAT_WORK)/flat_timing.csv
	python3 scripts/rebudget.py $< --config signoff/ctr_partition.toml \
		--sdc constraints/ctr_partition/ctr_partition.sdc $(if $(REBUDGET_OUT),--out $(REBUDGET_OUT))

# fault cases
# Each case must fail with the finding named beside it.
FLAT_CASES := $(FLAT_WORK)/cases
expect_flat_failure = $(call flat_session,func,slow,$(FLAT_CASES)/$(1),$(2)); test $$? -ne 0 \
	&& grep -q '$(3)' $(FLAT_CASES)/$(1)/flat.log && echo "$(1): failed as expected"

check-flat-cases: $(FLAT_INPUTS)
	$(call expect_flat_failure,missing_spef,TOP_SPEF=$(FLAT_CASES)/missing.spef,^FAIL missing file)
	$(call expect_flat_failure,other_design_spef,PARTITION_SPEF=tests/cases/flat_other_design.spef,^FAIL spef:)
	$(call expect_flat_failure,partition_ports,PARTITION_NETLIST=tests/cases/flat_partition_ports.v,^FAIL link:)
	$(call expect_flat_failure,missing_port,TOP_SDC=tests/cases/flat_missing_port.sdc,^FAIL sdc:)
	$(call expect_flat_failure,no_clock,TOP_SDC=tests/cases/flat_no_clock.sdc,^FAIL setup: no timed path)
	! python3 scripts/rebudget.py tests/cases/rebudget_missing_instance.csv --config signoff/ctr_partition.toml \
		--sdc constraints/ctr_partition/ctr_partition.sdc > $(FLAT_CASES)/rebudget.log 2>&1
	grep -q '^FAIL .*u_partition_se' $(FLAT_CASES)/rebudget.log && echo "rebudget_missing_instance: failed as expected"
	! python3 scripts/rebudget.py tests/cases/rebudget_missing_corner.csv --config signoff/ctr_partition.toml \
		--sdc constraints/ctr_partition/ctr_partition.sdc > $(FLAT_CASES)/rebudget_missing_corner.log 2>&1
	grep -q '^FAIL feed_\* (in) has no shift fast hold rows' $(FLAT_CASES)/rebudget_missing_corner.log \
		&& echo "rebudget_missing_corner: failed as expected"
	! python3 scripts/rebudget.py tests/cases/rebudget_nan_slack.csv --config signoff/ctr_partition.toml \
		--sdc constraints/ctr_partition/ctr_partition.sdc > $(FLAT_CASES)/rebudget_nan_slack.log 2>&1
	grep -q '^FAIL .* line 16: unparsed figure' $(FLAT_CASES)/rebudget_nan_slack.log \
		&& echo "rebudget_nan_slack: failed as expected"
