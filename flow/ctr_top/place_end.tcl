source $::env(FLOW_LIB)/hier.tcl

# check_placement has passed with the partitions as covers, so the cells are held to the L
# here, with the partitions restored.
set_hard_block_class BLOCK
if {[check_block_outlines M1]} {
  utl::error FLW 971 "Cells overlap the partitions."
}

# cells added by placement
global_connect
