source $::env(FLOW_LIB)/hier.tcl

# port budgets on the built tree
# The budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the SDC is read again ahead of the timing repair that the tree step skipped.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

# cells against the L
set_hard_block_class BLOCK
if {[check_block_outlines M1]} {
  utl::error FLW 973 "Cells overlap the partitions after the clock tree."
}
global_connect
