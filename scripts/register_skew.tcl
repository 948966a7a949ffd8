set corner $::env(SKEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set limit $::env(SKEW_LIMIT)

# libraries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
  }
}
# The SRAM has a typical view only, which serves every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(SKEW_DB)
if {[info exists ::env(SKEW_EDIT)] && $::env(SKEW_EDIT) ne ""} {
  source $::env(SKEW_EDIT)
}

# parasitics
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(PROJECT_HOME)/flow/lib/parasitics.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  global failures corner
  puts "FAIL $corner: $message"
  incr failures
}

# Returns the clock gate that drives an instance's clock pin through buffers and inverters, or
# "ungated" when the trace reaches a port.
proc clock_group {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "ungated"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return "through $master"
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return "through $master"
    }
  }
  return "deeper than 64 stages"
}

# Names a clock gate's group by the shortest name among the gates that share its enable, so
# that copies of one gate form one group.
proc group_name {gate} {
  set name [$gate getName]
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    return $name
  }
  foreach iterm [$enable getITerms] {
    set other [$iterm getInst]
    if {[string match ICG* [[$other getMaster] getName]] && [string length [$other getName]] < [string length $name]} {
      set name [$other getName]
    }
  }
  return $name
}

# clock arrival at every register
# The late arrival is taken, as the setup view sees it. Clock gates are no registers and are
# reported by their groups. Hard macros are listed apart and left out of the skew, since the tree
# clocks the SRAMs a stage early on purpose.
set times [dict create]
set gate_groups [dict create]
set macros {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    lappend unclocked [$inst getName]
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $time]
    continue
  }
  set group [clock_group $iterm]
  if {[string match _* $group]} {
    if {![dict exists $gate_groups $group]} {
      dict set gate_groups $group [group_name $group]
    }
    set group [dict get $gate_groups $group]
  }
  dict lappend times $group $time
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers have no clock arrival, such as [lindex $unclocked 0]"
}
if {[dict size $times] == 0} {
  fail "no register has a clock arrival"
  puts "REGISTER_SKEW FAIL $corner"
  exit 1
}
foreach group [dict keys $times] {
  if {$group in {open undriven} || [string match "through *" $group] || [string match "deeper *" $group]} {
    fail "[llength [dict get $times $group]] registers are clocked $group"
  }
}

# per group
set all {}
set worst_spread 0.0
set worst_group ""
set rows {}
dict for {group values} $times {
  lappend all {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $group [llength $values] $low $high [expr {$high - $low}] $mean]
  if {$high - $low > $worst_spread} {
    set worst_spread [expr {$high - $low}]
    set worst_group $group
  }
}
puts [format "%-48s %9s %8s %8s %8s %8s" group registers min max spread mean]
foreach row [lsort -real -index 5 $rows] {
  puts [format "%-48s %9d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}

# whole block
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set skew [expr {$high - $low}]
set means [lmap row $rows { lindex $row 5 }]
set hold_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
set cells [llength [[ord::get_db_block] getInsts]]
puts [format "group means %s: %.1f to %.1f ps over %d groups" $corner \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [llength $rows]]
foreach macro $macros {
  puts [format "macro %s: %.1f ps, %+.1f ps from the registers' mean" [lindex $macro 0] [lindex $macro 1] \
    [expr {[lindex $macro 1] - $mean}]]
}
puts [format "worst group spread %s: %.1f ps in %s" $corner $worst_spread $worst_group]
puts [format "hold buffers: %d of %d cells (%.2f%%)" $hold_buffers $cells [expr {100.0 * $hold_buffers / $cells}]]
puts [format "register skew %s: %d registers, %d clock gates in %d groups, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $corner [llength $all] [dict size $gate_groups] [llength [lsearch -all -not -exact [dict keys $times] ungated]] \
  $low $high $mean $skew]
if {$skew > $limit} {
  fail [format "skew %.1f ps over the limit of %.1f ps" $skew $limit]
}

if {$failures > 0} {
  puts "REGISTER_SKEW FAIL $corner"
  exit 1
}
puts "REGISTER_SKEW PASS $corner"
