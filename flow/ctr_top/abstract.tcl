source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/block_clock.tcl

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
set tree_built [expr {[regexp {^(\d+)_} [file tail $::env(PARTITION_DB)] -> step] && $step >= 4}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PARTITION_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing view
# The view counts from the clock pin, as the top adds its own latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/ctr_partition_$corner.lib
write_timing_model -library_name ctr_partition_$corner -cell_name ctr_partition $view

# mean clock arrival
# Before the tree the clocks are ideal and the mean is written as 0.0. After it, the mean is
# measured on the placement's estimated parasitics.
write_mean_arrivals $::env(ABSTRACT_DIR)/ctr_partition_$corner.clock

# clock pins before the tree
# The top's tree builder clocks the partition ahead of its own registers by the clock pin's
# max_clock_tree_path arc, and drives the pin's capacitance. Before the tree, the view's arcs
# count from ideal clocks, yet write_timing_model gives the clock pin min_ and max_clock_tree_path
# arcs through the unbuffered clock net (1.7 and 2.4 ns at the fast corner) and the capacitance of
# every register behind it (3 pF). The arcs are removed there, and the pin takes the input
# capacitance of the root buffer that the partition's tree will put behind it.
if {!$tree_built} {
  set root_buffer BUFx24_ASAP7_75t_L
  set root_capacitance [get_property [lindex [get_lib_pins */$root_buffer/A] 0] capacitance]
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
  set stream [open $view]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set group {}
  set depth 0
  set pin ""
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      lappend kept $line
      continue
    }
    if {$depth == 0 && $pin in $clock_pins && [regexp {^(\s*capacitance\s*:\s*)[-+0-9.eE]+;} $line -> prefix]} {
      lappend kept [format "%s%.4f;" $prefix $root_capacitance]
      continue
    }
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group {}
    }
    if {$depth > 0 || [regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set stream [open $view w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}

# physical view
if {$corner eq "slow"} {
  write_outline_abstract $::env(ABSTRACT_DIR)/ctr_partition.lef M6 {X Y} \
    "abstract of ctr_partition from [file tail $::env(PARTITION_DB)]"
}
