source $::env(FLOW_LIB)/hier.tcl

# one corner a session
# With both corners loaded, write_timing_model gives the fast view the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
read_db $::env(PARTITION_DB)
set libraries [dict get [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES] $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macros] {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
}
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing view
# The view counts from the clock pin, as the top adds its own latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ctr_partition_$corner -cell_name ctr_partition \
  $::env(ABSTRACT_DIR)/ctr_partition_$corner.lib

# physical view
if {$corner eq "slow"} {
  write_outline_abstract $::env(ABSTRACT_DIR)/ctr_partition.lef M6 {X Y} \
    "abstract of ctr_partition from [file tail $::env(PARTITION_DB)]"
}
