# A view of the partition with its ports and no layout. It serves only to link the hub's
# netlist before the partition has an abstract, and no floorplan can be made from it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_verilog $::env(PARTITION_PORTS)
link_design ctr_partition
initialize_floorplan -die_area {0 0 8.64 8.64} -core_area {0 0 8.64 8.64} -site $::env(PLACE_SITE)
write_abstract_lef $::env(PORTS_LEF)
