# checks run by CI and by hand; each step's verdict is counted, and the last line gives the totals

SIGNOFF_CORES ?= 4
TOP_FUNCTION_CORES ?= 6
CHECKS := build/checks

# flow builds
# Each build runs serially, outside the groups' job slots. ORFS gives the synthesized netlist and
# its SDC as two targets of one rule, and a parallel make runs that rule once for each of them. The
# thread count is pinned, since global placement may place differently on another count. The
# stages' timing reports are skipped, because nothing in CI reads them and they take one to two
# minutes of each placement stage. The databases are the same either way.
FLOW_CORES := 4
FLOW_MAKE = $(MAKE) --no-print-directory -j1 NUM_CORES=$(FLOW_CORES) SKIP_REPORT_METRICS=1
PARTITION_PLACED := build/ctr_partition/results/asap7/ctr_partition/base/3_place.odb
TOP_SYNTH := build/ctr_top/results/asap7/ctr_top/base/1_2_yosys.v
PARTITION_FUNCTION := lock,design,bench,coverage,mutants
TOP_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-steps ci-partition-function ci-top-function ci-partition-flow ci-top-flow ci-reset-x \
	model check-reset-x

model:
	apt-get install -y -qq rumur >/dev/null 2>&1 || command -v rumur >/dev/null
	$(MAKE) -C model model

check-reset-x:
	tests/reset_x/run.sh $(CHECKS)/reset_x

# a step that fails is counted and the others still run
step = { echo "== $(1)"; if $(2); then echo "$(1): passed" >> $(CHECKS)/results; \
	else echo "$(1): failed" >> $(CHECKS)/results; fi; }

# The groups below share no files and run side by side. The flow groups keep their own order,
# since the early checks read the databases that their builds write. The partition's flow, the
# longest build, is started first.
ci:
	rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory -j 4 ci-steps
	@sort $(CHECKS)/results
	@passed=$$(grep -c ': passed$$' $(CHECKS)/results); failed=$$(grep -c ': failed$$' $(CHECKS)/results); \
		echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-steps: ci-partition-flow ci-top-function ci-partition-function ci-top-flow ci-reset-x

ci-partition-function:
	@$(call step,function ctr_partition,signoff run signoff/ctr_partition.toml --only $(PARTITION_FUNCTION) -j $(SIGNOFF_CORES) --out $(CHECKS)/partition_function > $(CHECKS)/partition_function.log 2>&1)

# The top's function checks, whose mutants take longest, are CI's last step to end (21 minutes on
# a loaded machine at 4 jobs), so they get two jobs more.
ci-top-function:
	@$(call step,function ctr_top,signoff run signoff/ctr_top.toml --only $(TOP_FUNCTION) -j $(TOP_FUNCTION_CORES) --out $(CHECKS)/top_function > $(CHECKS)/top_function.log 2>&1)

ci-reset-x:
	@$(call step,reset four-state,tests/reset_x/run.sh $(CHECKS)/reset_x > $(CHECKS)/reset_x.log 2>&1)
	@$(call step,eco rounds case,$(MAKE) --no-print-directory -f Makefile check-eco-close-case BLOCK=ctr_partition BUILD=$(CHECKS)/eco_close > $(CHECKS)/eco_close.log 2>&1)

# The placed database is built first. The place-stage checks, the floorplan targets and the early
# sign-off only read it, so the three then run side by side. A failed build fails the place step.
ci-partition-flow:
	@$(FLOW_MAKE) $(abspath $(PARTITION_PLACED)) BLOCK=ctr_partition > $(CHECKS)/partition_place.log 2>&1; built=$$?; \
	$(call step,place ctr_partition,test $$built -eq 0 && $(FLOW_MAKE) place BLOCK=ctr_partition >> $(CHECKS)/partition_place.log 2>&1) & \
	$(call step,floorplan targets ctr_partition,$(FLOW_MAKE) check-floorplan BLOCK=ctr_partition > $(CHECKS)/partition_floorplan.log 2>&1) & \
	$(call step,early ctr_partition,signoff run signoff/ctr_partition.toml --early $(PARTITION_PLACED) -j $(SIGNOFF_CORES) --out $(CHECKS)/partition_early > $(CHECKS)/partition_early.log 2>&1) & \
	wait

ci-top-flow:
	@$(call step,synth ctr_top,$(FLOW_MAKE) synth BLOCK=ctr_top > $(CHECKS)/top_synth.log 2>&1)
	@$(call step,early ctr_top,signoff run signoff/ctr_top.toml --early $(TOP_SYNTH) -j $(SIGNOFF_CORES) --out $(CHECKS)/top_early > $(CHECKS)/top_early.log 2>&1)

# partition constraint freeze
# The partition is handed over with the SDC set whose sums `make freeze-sdc` wrote to
# frozen.sha256. A rebudget that changes the SDC writes them again in the same commit.
FROZEN_SDC_DIR := constraints/ctr_partition
FROZEN_SDC := $(FROZEN_SDC_DIR)/frozen.sha256
SDC_FREEZE_CASES := $(CHECKS)/sdc_freeze_cases

.PHONY: freeze-sdc check-sdc-freeze check-sdc-freeze-case
freeze-sdc:
	cd $(FROZEN_SDC_DIR) && LC_ALL=C sha256sum *.sdc | LC_ALL=C sort -k 2 > frozen.sha256.new
	mv $(FROZEN_SDC).new $(FROZEN_SDC)
	cat $(FROZEN_SDC)

check-sdc-freeze:
	python3 scripts/check_sdc_freeze.py $(FROZEN_SDC) $(FROZEN_SDC_DIR)

# cases: a budget edited by 10 ps, no reference, a sum listed with its path
sdc_freeze_case = ! python3 scripts/check_sdc_freeze.py $(2) $(3) > $(SDC_FREEZE_CASES)/$(1).log 2>&1 \
	&& grep -q '^FAIL sdc-freeze: $(4)' $(SDC_FREEZE_CASES)/$(1).log && echo "$(1): failed as expected"

check-sdc-freeze-case:
	@mkdir -p $(SDC_FREEZE_CASES)
	@$(call sdc_freeze_case,changed,$(FROZEN_SDC),tests/cases/sdc_freeze_changed,.*ctr_partition.sdc changed)
	@$(call sdc_freeze_case,no_reference,$(SDC_FREEZE_CASES)/missing.sha256,$(FROZEN_SDC_DIR),cannot read)
	@$(call sdc_freeze_case,unparsed,tests/cases/sdc_freeze_unparsed.sha256,$(FROZEN_SDC_DIR),unparsed line 1)

# full sign-off
# Checks the partition's SDC against its frozen sums, rebuilds both levels to GDS, runs sign-off
# whole at each level and then the project's own checks. Sign-off records its own figures in
# runs/signoff.csv (--record), and every verdict of both levels and of the project's own checks
# goes to runs/checks.csv. A step that fails is counted, and the later steps still run on what
# was built. The flows run at a pinned thread count, the one that built the signed-off layouts,
# since the router and the placer give other results on another count. Once the partition is
# built, its sign-off and own checks run beside the top's flow, which reads only its views.
SIGNOFF_CHECKS := build/signoff_checks
SIGNOFF_FLOW_CORES := 8
PARTITION_FINAL := build/ctr_partition/results/asap7/ctr_partition/base

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_CHECKS) && mkdir -p $(SIGNOFF_CHECKS)
	@$(MAKE) --no-print-directory CHECKS=$(SIGNOFF_CHECKS) signoff-steps
	python3 scripts/signoff_csv.py runs/checks.csv $(SIGNOFF_CHECKS)/results \
		ctr_partition build/signoff/ctr_partition/report.json ctr_top build/signoff/ctr_top/report.json
	@sort $(SIGNOFF_CHECKS)/results

.PHONY: signoff-steps signoff-partition-checks signoff-top
signoff-steps:
	@$(call step,sdc freeze ctr_partition,$(MAKE) --no-print-directory check-sdc-freeze-case check-sdc-freeze > $(CHECKS)/sdc_freeze.log 2>&1)
	@$(call step,flow ctr_partition,$(MAKE) --no-print-directory final views BLOCK=ctr_partition NUM_CORES=$(SIGNOFF_FLOW_CORES) > $(CHECKS)/partition_flow.log 2>&1)
	@$(MAKE) --no-print-directory -j 2 signoff-partition-checks signoff-top
	@$(call step,flat timing,$(MAKE) --no-print-directory flat-timing > $(CHECKS)/flat_timing.log 2>&1)
	@$(call step,reset four-state,tests/reset_x/run.sh $(CHECKS)/reset_x > $(CHECKS)/reset_x.log 2>&1)

signoff-partition-checks:
	@$(call step,signoff ctr_partition,signoff run signoff/ctr_partition.toml --record -j $(SIGNOFF_CORES) > $(CHECKS)/partition_signoff.log 2>&1)
	@$(call step,scan shift ctr_partition,$(MAKE) --no-print-directory scan-shift BLOCK=ctr_partition > $(CHECKS)/partition_scan.log 2>&1)
	@$(call step,clock checks ctr_partition,$(MAKE) --no-print-directory clock-checks BLOCK=ctr_partition CLOCK_SPEF=$(CURDIR)/$(PARTITION_FINAL)/6_final.spef > $(CHECKS)/partition_clock.log 2>&1)
	@$(call step,final placement and slvt ctr_partition,$(MAKE) --no-print-directory check-final BLOCK=ctr_partition > $(CHECKS)/partition_final_place.log 2>&1)

signoff-top:
	@$(call step,flow ctr_top,$(MAKE) --no-print-directory final BLOCK=ctr_top PARTITION_STAGE=6_final NUM_CORES=$(SIGNOFF_FLOW_CORES) > $(CHECKS)/top_flow.log 2>&1)
	@$(call step,signoff ctr_top,signoff run signoff/ctr_top.toml --record -j $(SIGNOFF_CORES) > $(CHECKS)/top_signoff.log 2>&1)
	@$(call step,outlines ctr_top,$(MAKE) --no-print-directory check-outlines BLOCK=ctr_top > $(CHECKS)/top_outlines.log 2>&1)
	@$(call step,final placement and slvt ctr_top,$(MAKE) --no-print-directory check-final BLOCK=ctr_top > $(CHECKS)/top_final_place.log 2>&1)
	@$(call step,scan shift ctr_top,$(MAKE) --no-print-directory scan-shift BLOCK=ctr_top > $(CHECKS)/top_scan.log 2>&1)
	@$(call step,views ctr_top,$(MAKE) --no-print-directory views BLOCK=ctr_top > $(CHECKS)/top_views.log 2>&1)
