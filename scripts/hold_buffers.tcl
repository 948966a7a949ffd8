read_db $::env(HOLD_DB)

set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# Port buffers, repeaters and inverters are traced through, so that each chain is named by the
# port, register or gate at either end.
proc is_transparent {inst} {
  expr {[is_hold $inst] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      return SRAM
    }
    return partition
  }
  if {[string match ICG* $name]} {
    return [expr {$pin eq "ENA" ? "clock gate enable" : "clock gate $pin"}]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    switch -- $pin {
      D { return "register D" }
      SI { return "register SI" }
      SE { return "register SE" }
      default { return "register $pin" }
    }
  }
  return logic
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return [list none ""]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# source behind a chain of hold buffers
proc chain_source {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set input [input_of $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return unconnected
    }
    lassign [driver_of [$input getNet]] kind driver
    if {$kind eq "port"} {
      return "input port"
    }
    if {$kind eq "none"} {
      return undriven
    }
    set inst [$driver getInst]
    if {![is_transparent $inst]} {
      set source [pin_kind $driver]
      return [expr {[string match "register *" $source] ? "register" : $source}]
    }
  }
  return "deeper than 256"
}

# sinks ahead of a chain of hold buffers
proc chain_sinks {inst} {
  set kinds {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      lappend kinds unconnected
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend kinds "output port"
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_transparent $load]} {
        lappend queue $load
      } else {
        lappend kinds [pin_kind $iterm]
      }
    }
  }
  return [lsort -unique $kinds]
}

set counts [dict create]
set heads [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set class "[chain_source $inst] -> [join [chain_sinks $inst] {, }]"
  dict incr counts $class
}
set cells [llength [$block getInsts]]

puts [format "%-64s %8s %7s" "source -> sinks" buffers share]
foreach class [lsort [dict keys $counts]] {
  set count [dict get $counts $class]
  puts [format "%-64s %8d %6.1f%%" $class $count [expr {100.0 * $count / max($total, 1)}]]
}
puts [format "hold buffers: %d of %d cells (%.2f%%)" $total $cells [expr {100.0 * $total / $cells}]]
