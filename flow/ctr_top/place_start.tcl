source $::env(FLOW_LIB)/hier.tcl

# The placer and the legalizer see the partitions as covers until the legalized cells have been
# checked against each L.
set_hard_block_class COVER
