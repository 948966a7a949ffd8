export DESIGN_NAME = ctr_top
include $(PROJECT_HOME)/flow/lib/common.mk

export ABSTRACT_DIR = $(WORK_HOME)/abstract
export PARTITION_PORTS = $(WORK_HOME)/ports/ctr_partition.v
export PORTS_LEF = $(WORK_HOME)/ports/ctr_partition.lef
export HARD_BLOCKS = ctr_partition

# synthesis
# The hub is synthesized around the partition's port list, and the netlist is linked to the
# partition's abstract, or to a view of its ports alone until the abstract exists.
export VERILOG_FILES ?= $(filter-out %/ctr_partition.v,$(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))) \
  $(PARTITION_PORTS)
export SYNTH_BLACKBOXES = ctr_partition
export ADDITIONAL_LEFS = $(firstword $(wildcard $(ABSTRACT_DIR)/ctr_partition.lef) $(PORTS_LEF))
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(ABSTRACT_DIR)/ctr_partition_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(ABSTRACT_DIR)/ctr_partition_fast.lib)
export SPINE_WIDTH = 10.368
export STRIP_HEIGHT = 8.64
export EDGE_MARGIN = 0.54
export DIE_AREA := $(shell awk -v spine=$(SPINE_WIDTH) -v strip=$(STRIP_HEIGHT) \
  '$$1 == "SIZE" { printf "0 0 %.3f %.3f", 2 * $$2 + spine, 2 * $$4 + 2 * strip; exit }' \
  $(ABSTRACT_DIR)/ctr_partition.lef 2>/dev/null)
export CORE_AREA := $(shell echo $(DIE_AREA) | awk -v margin=$(EDGE_MARGIN) \
  'NF == 4 { printf "%.3f %.3f %.3f %.3f", margin, margin, $$3 - margin, $$4 - margin }')
export MAKE_TRACKS = $(FLOW_LIB)/make_tracks.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The platform's routing script sets the global router's layer adjustments at floorplan, so the
# flow's ROUTING_LAYER_ADJUSTMENT is not read.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
# The late queue's array is a register file off the chains (the plan, section Scan).
export SCAN_EXCLUDE = *u_late_merge.queue_bank*queue_data*

# placement
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_end.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_end.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1500
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export LOCKUP_LATCH = DLLx1_ASAP7_75t_L
export SYNC_FIRST_STAGES = *_sync.stage1*
export SLVT_LIMIT = 25

# clock tree
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_start.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_GATE_CLUSTER = 20
export CLOCK_GATE_SPAN = 40
export CLOCK_STAND_IN = DFFHQNx1_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
# With the stock 30 extra iterations, the overflowed gcells fell from 47 to 5 and were still
# falling, all of them M6 steps at the spine's edges where a partition covers part of the gcell.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# The stage's own repair after global routing inserted 71 buffers for slew, and the detailed
# placement that legalizes them was still in its diamond search 45 minutes later, most likely
# because the legalizer, like the placement check, reads each partition's bounding box as solid.
# The route hooks repair instead: slew before global routing and timing after it, each time
# with the partitions set as covers while the new cells are legalized.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules, and the placement check that follows antenna repair reads each
# partition's bounding box as solid, so it fails on the hub's cells in the notches.
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_spine.tcl
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report_start.tcl

# eco
# As in the partition: setup, slew and hold are repaired on the routed top with extracted
# parasitics, with a hold margin for the picoseconds that flat timing finds beyond the views.
# The legalizer runs with the partitions set as covers, as in the routing stage, where it placed
# 1,213 new cells without the diamond search that once held the stock repair for 45 minutes.
# Routed again in part (3,744 hold buffers, 10,604 nets), the repaired top read 19,406 violations
# after the router's first iteration and 5,444 at 80% of its second, against 20,330 and 2,909 for
# the whole first route, so every wire is routed again as in the partition.
# With the flow's SDC and a 10 ps hold margin the repair inserted 3,744 hold buffers for 2,872
# endpoints where sign-off found 14 missing hold, because the stage read the routed top's clock
# flights without their parasitics (runs/eco_routing.rst). Read as sign-off reads it, the routed
# top of the port leaves' tree missed hold on 22 endpoints by up to 10.1 ps, so the hold margin is
# small. The leaves fed beside the port are first brought to the routed mean (eco_clock.tcl).
# Flat timing of the ECO round read the path from recovery_valid into a copy of the held-data
# gate at -2.9 ps where the top's own sign-off read +14.7 ps, since its port budget counts from
# the mean of every register, the partitions' among them (runs/eco_estimates.rst); the setup
# margin covers that 17.6 ps.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 3
export ECO_ROUTE_ALL = 1
export ECO_REPAIR = 1
export ECO_CLOCK_TCL = $(BLOCK_DIR)/eco_clock.tcl
# Nets still over the slew limit after the repair are split halfway by a buffer, as in the
# partition: on the early-started top four BUFx16f each drove about 140 um between its pins, at
# up to 523.8 ps (runs/rebuild.rst). Halfway between the pins lies on the south-west partition,
# and the legalizer put those buffers beside their loads, so the split goes halfway along the
# routed wire, which runs up the spine (route_point.tcl).
export ECO_SPLIT_CELL = BUFx6f_ASAP7_75t_L
export ECO_SPLIT_ALONG_ROUTE = 1
export PRE_FILLCELL_TCL = $(BLOCK_DIR)/fill_start.tcl
# The partitions' GDS holds the SRAMs as empty cells, as the kit has no layout for them.
export ADDITIONAL_GDS = $(wildcard $(PARTITION_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|ctr_partition)
