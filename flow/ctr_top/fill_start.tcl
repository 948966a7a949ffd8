# The filler placement and its placement check read each partition's bounding box as solid, so the
# notches would get no fill and their cells would count as overlaps. The partitions are taken as
# COVER while fill is placed; the final report's hook makes them BLOCK again before the final
# database is written.
source $::env(FLOW_LIB)/hier.tcl
set_hard_block_class COVER
