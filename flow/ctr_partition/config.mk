export DESIGN_NAME = ctr_partition
include $(PROJECT_HOME)/flow/lib/common.mk

export VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(DESIGN_FILES))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 216.00 138.24
export CORE_AREA = 0.54 0.54 215.46 137.70
export NOTCH_AREA = 77.76 0 216.00 43.20
export SRAM_BAND = 86.4
export SRAM_WALL_X = 94.176
export VENUE_PATTERN = u_leaf_([0-9]+)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/anchor.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/global_place_end.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/post_place.tcl
export PLACE_REPAIR_SETUP = 1
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 1500
# The scan stitch also cuts the clock tree's leaf clusters.
export CLOCK_LEAF_SIZE = 24
export PORT_BUFFER = BUFx4_ASAP7_75t_L
# Slew is repaired to 80% of the limit on estimated wires, which extraction of the routed
# scan-enable tree exceeded by up to 23%.
export SLEW_MARGIN = 20
export UTILIZATION_TARGET = 52
export UTILIZATION_TOLERANCE = 2
export CHANNEL_DENSITY_LIMIT = 65
export SLVT_LIMIT = 25

# clock tree
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/clock_start.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_LEAF_SPAN = 40
export CLOCK_LEAF_DELAY = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_LEAD = 15
export CLOCK_LEAF_SLACK = 30
export CLOCK_STAND_IN = DFFHQNx1_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# The routed level-1 loop lost 49 ps against the global route's estimate (runs/partition_route.rst).
# A margin of 50 ps at global route alone grew the cells there until the incremental route that
# legalizes them overflowed, so the repair after the tree takes most of it, and global routing,
# which routes the whole block afresh, then meets it.
export SETUP_SLACK_MARGIN = 50


# routing
# The platform's routing script sets the global router's layer adjustments at floorplan, so the
# flow's ROUTING_LAYER_ADJUSTMENT is not read; route_layers.tcl changes M6 for global routing.
# On the 216.0 um outline the overflowed gcells, all of them in the corridor under the SRAM wall,
# fell from 18 to 2 over the stock 30 extra iterations and were still falling.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_start.tcl
export GRT_SETUP_MARGIN = 25
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report_start.tcl

# eco
# Setup, slew and hold are repaired on the routed block with extracted parasitics, and every wire
# is routed again along the kept guides: routed again in part, the repaired block did not converge
# in three attempts (runs/eco_routing.rst). A net that the repair changes is timed on placement
# estimates until it is routed. On the level-1 loop such a net read 34 ps less on them than on
# its global route, which read 30 to 38% less than the extracted wires (runs/partition_route.rst),
# and the rebuild's repair to +40 ps routed at -13.8 ps (runs/rebuild.rst). The estimates' wire
# resistance and capacitance are therefore each raised by a quarter (a wire delay 1.56 times the
# platform's), and the setup margin from 40 to 50 ps. Estimates on the global routes stopped the
# repair on nets whose guides miss a pin (RSZ-0074, runs/rebuild.rst).
export ECO_WIRE_SCALE = 1.25
export ECO_SETUP_MARGIN = 50
export ECO_HOLD_MARGIN = 10
export ECO_ROUTE_ALL = 1
export ECO_REPAIR = 1
# Buffers more than 20 um off the box of their pins are moved onto their nets' path
# (runs/eco_routing.rst).
export ECO_DETOUR = 20
# Nets still over the slew limit after the repair, routed round the SRAM wall at three to four
# times the distance between their pins, are split halfway by a buffer (runs/rebuild.rst).
export ECO_SPLIT_CELL = BUFx6f_ASAP7_75t_L
# Clock gates over the clock slew limit take their SLVT twin, and a layout routed before the
# notch keep-out gets it (eco_clock.tcl).
export ECO_CLOCK_TCL = $(BLOCK_DIR)/eco_clock.tcl
