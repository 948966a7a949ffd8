source $::env(FLOW_LIB)/hier.tcl

# taps
# tapcell cuts rows around the bounding box of every block, which would take the hub's rows out
# of the notches. The partitions are covers while it runs, so that the rows cut under each L by
# the floorplan stay as they are.
set_hard_block_class COVER
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
set_hard_block_class BLOCK
