# The partitions were taken as COVER for the filler placement; the final database has them as
# BLOCK again.
source $::env(FLOW_LIB)/hier.tcl
set_hard_block_class BLOCK

# M8 and M9 carry only the supply mesh, and the platform gives them no resistance, which stops
# the drop analysis of the final report (PSM-0021). They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
