source $::env(FLOW_LIB)/hier.tcl

# The global placer and improve_placement read each partition's bounding box as solid, OVERLAP
# outline or not, so they see the partitions as covers until the legalized cells have been
# checked against each L.
set_hard_block_class COVER
