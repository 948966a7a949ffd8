# scan shift and clock tree checks
# Both read a level's database. Give another one with SCAN_DB or CLOCK_DB, and a routed level's
# extracted parasitics with CLOCK_SPEF.
SCAN_DB ?= $(RESULTS)/6_final.odb
SCAN_WORK ?= $(WORK)/scan
SCAN_CASE_DB ?= $(RESULTS)/3_place.odb
SCAN_FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb

# The top's chains run through the partitions, so its model takes the partition's netlist too.
ifeq ($(BLOCK),ctr_top)
SCAN_BLOCK_DBS ?= build/ctr_partition/results/asap7/ctr_partition/base/6_final.odb
endif

CLOCK_DB ?= $(RESULTS)/6_final.odb
# Hardened blocks are timed by their Liberty views, one a corner. The word CORNER in each path is
# replaced by slow, fast or typical.
CLOCK_BLOCK_LIBS ?=
CLOCK_CASE_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_SDC ?= constraints/$(BLOCK)/$(BLOCK).sdc
CLOCK_WORK ?= $(WORK)/clock_checks
CLOCK_CORNERS := slow fast typical
CLOCK_MODES := func shift

# register skew at the slow corner, after the tree
SKEW_DB ?= $(RESULTS)/4_cts.odb
SKEW_SDC ?= constraints/$(BLOCK)/$(BLOCK).sdc
SKEW_SPEF ?=
SKEW_CORNER ?= slow
SKEW_LIMIT ?= 50
SKEW_WORK ?= $(WORK)/skew

.PHONY: scan-shift clock-checks register-skew check-scan-cases check-skew-case

scan-shift:
	tests/scan_shift/run.sh $(SCAN_WORK) $(BLOCK) $(SCAN_DB) $(SCAN_BLOCK_DBS)

# one session for each corner and mode
clock_check = CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_DB=$(3) CLOCK_SDC=$(4) CLOCK_SPEF=$(CLOCK_SPEF) \
	CLOCK_BLOCK_LIBS='$(CLOCK_BLOCK_LIBS)' \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -exit -threads $(NUM_CORES) \
	scripts/clock_checks.tcl > $(5) 2>&1; grep -q '^CLOCK_CHECKS PASS' $(5)

clock-checks:
	@mkdir -p $(CLOCK_WORK)
	@failed=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		log=$(CLOCK_WORK)/$${corner}_$${mode}.log; \
		$(call clock_check,$$corner,$$mode,$(CLOCK_DB),$(CLOCK_SDC),$$log) || failed=1; \
		grep -E '^(clock |group |FAIL |CLOCK_CHECKS )|^[a-z_]+ +(inp|out) ' $$log || echo "FAIL $$corner $$mode: no result in $$log"; \
	done; done > $(CLOCK_WORK)/clock_checks.rpt; \
	grep -E '^(clock slew|clock arrival|FAIL|CLOCK_CHECKS)' $(CLOCK_WORK)/clock_checks.rpt; test $$failed -eq 0

register_skew = SKEW_DB=$(1) SKEW_SDC=$(SKEW_SDC) SKEW_SPEF=$(SKEW_SPEF) SKEW_CORNER=$(SKEW_CORNER) \
	SKEW_LIMIT=$(SKEW_LIMIT) SKEW_EDIT=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_splash -exit -threads $(NUM_CORES) scripts/register_skew.tcl > $(3) 2>&1

register-skew:
	@mkdir -p $(SKEW_WORK)
	@$(call register_skew,$(SKEW_DB),,$(SKEW_WORK)/register_skew.log); \
	grep -E '^(group|register skew|worst group|group means|macro|hold buffers|FAIL|REGISTER_SKEW)' \
		$(SKEW_WORK)/register_skew.log || echo "FAIL no result in $(SKEW_WORK)/register_skew.log"; \
	grep -q '^REGISTER_SKEW PASS' $(SKEW_WORK)/register_skew.log

# hold buffers by the path they sit on
HOLD_DB ?= $(RESULTS)/4_cts.odb

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(SKEW_WORK)
	@HOLD_DB=$(HOLD_DB) openroad -no_splash -exit -threads $(NUM_CORES) scripts/hold_buffers.tcl \
		> $(SKEW_WORK)/hold_buffers.log 2>&1 || { tail -5 $(SKEW_WORK)/hold_buffers.log; exit 1; }
	@sed -n '/^source -> sinks/,/^hold buffers:/p' $(SKEW_WORK)/hold_buffers.log | tee $(SKEW_WORK)/hold_buffers.rpt | grep -q '^hold buffers:'
	@cat $(SKEW_WORK)/hold_buffers.rpt

# fault cases
# Each case must fail with the finding named beside it.
scan_case = mkdir -p $(SCAN_WORK)/cases && ! SCAN_EDIT=$(2) tests/scan_shift/run.sh $(SCAN_WORK)/cases/$(1) \
	$(BLOCK) $(3) $(SCAN_BLOCK_DBS) > $(SCAN_WORK)/cases/$(1).log 2>&1 && grep -q '$(4)' $(SCAN_WORK)/cases/$(1).log

check-scan-cases: check-skew-case
	$(call scan_case,open_si,tests/cases/scan_open_si.tcl,$(SCAN_CASE_DB),^FAIL chain 3 is broken)
	$(call scan_case,loop,tests/cases/scan_loop.tcl,$(SCAN_CASE_DB),^FAIL 800 scan flops are on no chain)
	$(call scan_case,long_chain,tests/cases/scan_long_chain.tcl,$(SCAN_CASE_DB),^FAIL chain 1 holds [0-9]* flops)
	$(call scan_case,stuck_flop,tests/cases/scan_stuck_flop.tcl,$(SCAN_CASE_DB),^chain 5 length [0-9]* shifted [0-9]* FAIL)
	$(call scan_case,no_chains,,$(SCAN_FLOORPLAN_DB),^FAIL no scan chains)
	mkdir -p $(CLOCK_WORK)/cases && ! { $(call clock_check,typical,func,$(CLOCK_CASE_DB),tests/cases/clock_slew_1ps.sdc,$(CLOCK_WORK)/cases/clock_slew_1ps.log); } \
		&& grep -q '^FAIL typical func: [0-9]* clock pins over their slew limit' $(CLOCK_WORK)/cases/clock_slew_1ps.log

check-skew-case:
	mkdir -p $(SKEW_WORK)/cases && ! { $(call register_skew,$(SKEW_DB),$(CURDIR)/tests/cases/skew_late_gate.tcl,$(SKEW_WORK)/cases/skew_late_gate.log); } \
		&& grep -q '^FAIL $(SKEW_CORNER): skew [0-9.]* ps over the limit' $(SKEW_WORK)/cases/skew_late_gate.log
