# checks run by CI and by hand; each step's verdict is counted, and the last line gives the totals

SIGNOFF_CORES ?= 4
CHECKS := build/checks
PARTITION_PLACED := build/ctr_partition/results/asap7/ctr_partition/base/3_place.odb
TOP_SYNTH := build/ctr_top/results/asap7/ctr_top/base/1_2_yosys.v
PARTITION_FUNCTION := lock,design,bench,mutants
TOP_FUNCTION := lock,design,bench,mutants

.PHONY: ci model check-reset-x

model:
	apt-get install -y -qq rumur >/dev/null 2>&1 || command -v rumur >/dev/null
	$(MAKE) -C model model

check-reset-x:
	tests/reset_x/run.sh $(CHECKS)/reset_x

# a step that fails is counted and the others still run
step = { echo "== $(1)"; if $(2); then echo "$(1): passed" >> $(CHECKS)/results; \
	else echo "$(1): failed" >> $(CHECKS)/results; fi; }

ci:
	rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	@$(call step,function ctr_partition,signoff run signoff/ctr_partition.toml --only $(PARTITION_FUNCTION) -j $(SIGNOFF_CORES) --out $(CHECKS)/partition_function)
	@$(call step,function ctr_top,signoff run signoff/ctr_top.toml --only $(TOP_FUNCTION) -j $(SIGNOFF_CORES) --out $(CHECKS)/top_function)
	@$(call step,reset four-state,tests/reset_x/run.sh $(CHECKS)/reset_x)
	@$(call step,place ctr_partition,$(MAKE) --no-print-directory place BLOCK=ctr_partition)
	@$(call step,floorplan targets ctr_partition,$(MAKE) --no-print-directory check-floorplan BLOCK=ctr_partition)
	@$(call step,early ctr_partition,signoff run signoff/ctr_partition.toml --early $(PARTITION_PLACED) -j $(SIGNOFF_CORES) --out $(CHECKS)/partition_early)
	@$(call step,synth ctr_top,$(MAKE) --no-print-directory synth BLOCK=ctr_top)
	@$(call step,early ctr_top,signoff run signoff/ctr_top.toml --early $(TOP_SYNTH) -j $(SIGNOFF_CORES) --out $(CHECKS)/top_early)
	@cat $(CHECKS)/results
	@passed=$$(grep -c ': passed$$' $(CHECKS)/results); failed=$$(grep -c ': failed$$' $(CHECKS)/results); \
		echo "$$passed passed, $$failed failed"; test $$failed -eq 0
