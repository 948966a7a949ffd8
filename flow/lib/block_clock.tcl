# mean clock arrival of a block's registers
# One line per clock that reaches registers gives the clock, the registers' mean arrival in ps as
# the SDC's port budgets count it, and the register count. An ideal clock is written as 0.0.
proc write_mean_arrivals {file} {
  set lines {}
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure $clock] name pins means
    set mean 0.0
    if {[dict size $means] > 0} {
      set mean [expr {[lindex [dict values $means] 0] * 1e12}]
    } else {
      set ideal [::clock_arrival::latencies [::clock_arrival::macros]]
      set pins [expr {[dict exists $ideal $name] ? [dict get $ideal $name] : {}}]
    }
    if {[dict size $pins] == 0} continue
    lappend lines [format "%s %.1f %d" $name $mean [dict size $pins]]
  }
  if {[llength $lines] == 0} {
    utl::error FLW 1038 "No clock reaches a register, so [file tail $file] can't be written."
  }
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
}

proc block_mean_arrival {file clock} {
  if {![file exists $file]} {
    utl::error FLW 1039 "No mean clock arrival file $file."
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name mean count]
        || ![string is double -strict $mean] || ![string is integer -strict $count]} {
      utl::error FLW 1041 "Unexpected line in $file: $line"
    }
    if {$name eq $clock} {
      set found $mean
    }
  }
  if {![info exists found]} {
    utl::error FLW 1040 "$file has no mean clock arrival for $clock."
  }
  return $found
}

# Points, in database units, at equal steps along a Manhattan path of corner points, so that no
# step is longer than spacing. The path's ends are left out.
proc points_along {path spacing} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set steps [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set points {}
  for {set index 1} {$index < $steps} {incr index} {
    set left [expr {double($length) * $index / $steps}]
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lassign $a x0 y0
      lassign $b x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $span} {
        set fraction [expr {$span > 0 ? $left / $span : 0}]
        lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        break
      }
      set left [expr {$left - $span}]
    }
  }
  return $points
}

# One buffer of master at each point, each driving the next, from net on. Returns the last
# buffer's output net. The buffers are placed where given and legalized later.
proc clock_repeaters {net master name points} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $cell "${name}_buffer\[$index\]"]
    set next [odb::dbNet_create $block "${name}\[$index\]"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set net $next
    incr index
  }
  return $net
}

# A buffer of master ahead of one input pin, beside its cell, on a net of its own.
proc delay_ahead {iterm master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock pins of the registers behind a clock gate's output, the buffers between them (with the
# tree builder's dummy loads), and the most buffers on the way to any of them.
proc gated_tree {gate} {
  set sinks {}
  set buffers {}
  set depth 0
  set nets [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net level
    set nets [lrange $nets 0 end-1]
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        utl::error FLW 1020 "Clock gate [$gate getName] drives [$inst getName], which is neither a buffer nor a register."
      }
      lappend buffers $inst
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return [list $sinks $buffers $depth]
}

# Pins split into groups of at most limit, each halved across its longer side at the median.
proc pin_clusters {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set located [lmap iterm $iterms { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set xs [lmap entry $located { lindex $entry 1 }]
  set ys [lmap entry $located { lindex $entry 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$wide ? 1 : 2}] $located] { lindex $entry 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [pin_clusters [lrange $sorted $half end] $limit]]
}

# Input ports whose paths reach a pin through logic alone, with the cells next to each port.
proc input_ports_of {iterm} {
  set ports [dict create]
  set seen [dict create]
  set pins [list $iterm]
  while {[llength $pins] > 0} {
    set pin [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ports [$bterm getName] [lmap load [$net getITerms] {
          expr {[$load isInputSignal] ? [$load getInst] : [continue]}
        }]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pins $input
        }
      }
    }
  }
  return $ports
}
