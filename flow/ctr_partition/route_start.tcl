# setup margin for the repair after global routing
# On the routed partition of commit e524c21 the level-1 loop read -2.2 ps at global route and
# -51.1 ps once extracted: its three long, high-fanout nets took 30 to 38% longer on the routed
# wires than on the global route's estimate. The repair after the tree aims at a margin for that,
# and the repair after global routing at GRT_SETUP_MARGIN of setup slack, which keeps its changes
# few enough for the incremental route that legalizes them.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
utl::info FLW 1032 "Repair after global routing aims at $::env(GRT_SETUP_MARGIN) ps of setup slack."

source $::env(BLOCK_DIR)/route_layers.tcl
