export PLATFORM = asap7
export FLOW_LIB := $(PROJECT_HOME)/flow/lib
export BLOCK_DIR := $(PROJECT_HOME)/flow/$(DESIGN_NAME)
export BLOCK_SDC = $(PROJECT_HOME)/constraints/$(DESIGN_NAME)/$(DESIGN_NAME).sdc
export SDC_FILE = $(BLOCK_SDC)
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(PROJECT_HOME)/designs/$(DESIGN_NAME).json)

# tools
# Simply expanded, since an exported variable is expanded again for every recipe line.
export OPENROAD_EXE := $(or $(OPENROAD_EXE),$(shell command -v openroad))
export YOSYS_EXE := $(or $(YOSYS_EXE),$(shell command -v yosys))

# corners
# Synthesis maps at the slow corner, and placement repairs both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# own checks
.PHONY: check-place check-floorplan
# The place-stage checks read the placed database, or the final one when CHECK_STAGE is 6_final.
export CHECK_STAGE ?= 3_place
check-place:
	$(OPENROAD_CMD) -no_splash $(FLOW_LIB)/check_place.tcl 2>&1 | tee $(LOG_DIR)/$(CHECK_STAGE)_check.log; exit $${PIPESTATUS[0]}

check-floorplan:
	$(OPENROAD_CMD) -no_splash $(PROJECT_HOME)/scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/3_9_check_floorplan.log; exit $${PIPESTATUS[0]}
