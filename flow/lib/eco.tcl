source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_2_detail.odb
source $::env(FASTROUTE_TCL)
# a level's own global-route capacities (flow/BLOCK/route_layers.tcl), as its route stage set them
if {[file exists $::env(BLOCK_DIR)/route_layers.tcl]} {
  source $::env(BLOCK_DIR)/route_layers.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(FLOW_LIB)/eco_report.tcl
utl::info FLW 991 "Renamed [flat_names $block] cells and nets made by the flow."
extract_corners $::env(RESULTS_DIR)/5_2_detail.odb 5_2_eco_routed

# constraints on the routed tree
# Each port budget counts from a reference register that the SDC picks nearest the registers'
# mean clock arrival. The stage SDC keeps the one picked on the tree's estimates, 41 ps ahead of
# the routed mean at the top, where that alone read a gate enable's input path 45 ps better than
# sign-off did. The block's SDC is therefore read again on the extracted tree, and the
# parasitics after it, since a load set later is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
# Changed nets are estimated until they are routed. ECO_WIRE_SCALE scales the platform's signal
# wire resistance and capacitance for those estimates, the extracted wires being longer and more
# coupled than the estimated ones; the routed nets keep their extracted parasitics.
if {[info exists ::env(ECO_WIRE_SCALE)] && $::env(ECO_WIRE_SCALE) ne ""} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> ohms farads]} {
    utl::error FLW 1066 "No signal wire RC in the platform's setRC.tcl to scale."
  }
  set scale [expr {$::env(ECO_WIRE_SCALE) + 0.0}]
  set_wire_rc -signal -resistance [expr {$ohms * $scale}] -capacitance [expr {$farads * $scale}]
  utl::info FLW 1067 "Estimated signal wires at [format %.4g [expr {$ohms * $scale}]] kohm/um and [format %.4g [expr {$farads * $scale}]] fF/um."
}

# parasitics of changed nets
# Read alone, the SPEF leaves the resizer no estimate for a net that it changes (EST-0027), so
# such nets were timed without wires, and the partition's repair read +40 ps before routing.
# Placement estimates are set first and the SPEF read over them, so that only the nets that the
# repair changes are estimated. Nets made outside the resizer stopped its repair (EST-0104,
# inconsistent parasitics state) until both were read again.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_routed.spef
  }
}
read_parasitics
set_propagated_clock [all_clocks]
report_slack "routed"

# nets that the detailed router left with violations
set drc_nets {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
  set stream [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {![string match net:* $name]} {
      dict set drc_nets $name 1
    }
  }
  close $stream
}
set drc_nets [lmap name [dict keys $drc_nets] { $block findNet $name }]
set drc_nets [lsearch -all -inline -not $drc_nets NULL]

# The repaired database goes to the detailed router in a session of its own, which holds no
# timing data, with the count of nets that it has to route.
proc unrouted_nets {} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr nets
    }
  }
  return $nets
}
proc write_eco {} {
  set nets [unrouted_nets]
  utl::info FLW 993 "$nets nets to route."
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  set stream [open $::env(RESULTS_DIR)/5_2_eco.nets w]
  puts $stream $nets
  close $stream
}

# cells as routed
# Cells that exist now stay where they are, so that only new and resized cells move and only
# their nets are routed again.
set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A cell that stays where it stood, with its master or another threshold voltage of it, keeps
# its footprint and pins, so its neighbours and its routes stay as they are. On the partition 132
# of 168 resized cells were such swaps, and routing them again took the detailed router from the
# routed block's one violation to 6,100 after 30 iterations.
proc footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {}
}
proc kept {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    return 0
  }
  lassign [dict get $::before $name] master location
  expr {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]}
}

# A database read from disk leaves the global router without routes, and the incremental router
# does not load them. The resizer then found a route to only the loads in the driver's gcell
# (RSZ-0074 at the top, RSZ-0075 on the partition), so the guides are loaded first.
if {![grt::have_routes]} {
  utl::error FLW 984 "The routed database has no routing guides."
}
# The routed block is full enough that the incremental router reports congestion where the
# detailed routes already stand (GRT-0116); the detailed router clears what little remains.
global_route -start_incremental -allow_congestion

# A level's own clock edits on the routed tree come ahead of the repair, once the guides are in:
# ahead of them, the new nets left the router without routes to load (FLW-0984).
set edited 0
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  set unrouted [unrouted_nets]
  source $::env(ECO_CLOCK_TCL)
  foreach inst [$block getInsts] {
    if {![kept $inst] || [lindex [dict get $::before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      set edited 1
      break
    }
  }
  if {[unrouted_nets] != $unrouted} {
    set edited 1
  }
  read_parasitics
}

# A routed block that meets timing passes through. A repair is routed again in full, which took
# 75 minutes on the partition and moved its slack by up to 40 ps, so the margins apply only
# once there is something to repair.
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 0.0}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 0.0}]
set met [expr {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0
  && [sta::max_slew_violation_count] == 0 && [llength $drc_nets] == 0}]
if {$met && !$edited} {
  utl::info FLW 986 "No ECO needed."
  write_eco
  exit
}
set repair [expr {!$met && [env_var_equals ECO_REPAIR 1]}]
if {!$met && !$repair} {
  utl::warn FLW 988 "ECO repair is switched off; the routed database keeps its violations."
}

# repair
if {$repair} {
  # buffers off their nets' path
  # The global router's congestion passes sent some nets across the SRAM wall by way of its north
  # end, and the repair after global routing put wire buffers on those routes. On the partition a
  # head bit of the far level-1 node ran from x 166 to x 51 um through a buffer at y 137 um and set
  # 80 of the 81 failing endpoints, while the kept guides carried the detour through every reroute.
  # A buffer standing more than ECO_DETOUR um outside the box of the pins that it joins is moved
  # halfway between its driver and its loads' centre, in rounds, so that a chain of them comes to
  # lie on its straight path. Taken out instead, 75 such buffers left their drivers on up to 130 um
  # of wire that the repair did not buffer again (RSZ-0075), and setup fell to -121.1 ps.
  proc detoured_buffers {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set nets [list [$input getNet] [$output getNet]]
      if {"NULL" in $nets || [lsearch -not -exact [lmap net $nets { $net getSigType }] SIGNAL] >= 0} continue
      set xs {}
      set ys {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          lassign [$iterm getAvgXY] placed x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          lappend xs [[$bterm getBBox] xMin]
          lappend ys [[$bterm getBBox] yMin]
        }
      }
      if {[llength $xs] == 0} continue
      lassign [$inst getLocation] x y
      set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
      set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
      if {$dx + $dy > $limit} {
        lappend found $inst
      }
    }
    return $found
  }

  if {[info exists ::env(ECO_DETOUR)] && $::env(ECO_DETOUR) ne ""} {
    set limit [expr {round($::env(ECO_DETOUR) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set moving {}
    for {set round 0} {$round < 12} {incr round} {
      set moving [lsort -unique [concat $moving [detoured_buffers $limit]]]
      foreach buffer $moving {
        set driver {}
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
          if {[$iterm getInst] ne $buffer && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [lrange [$iterm getAvgXY] 1 2]
          }
        }
        set sinks {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$iterm getInst] ne $buffer} {
            lappend sinks [lrange [$iterm getAvgXY] 1 2]
          }
        }
        if {$driver eq {} || [llength $sinks] == 0} continue
        set x [expr {([lindex $driver 0] + [tcl::mathop::+ {*}[lmap point $sinks { lindex $point 0 }]] / [llength $sinks]) / 2}]
        set y [expr {([lindex $driver 1] + [tcl::mathop::+ {*}[lmap point $sinks { lindex $point 1 }]] / [llength $sinks]) / 2}]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
      }
    }
    utl::info FLW 1035 "Moved [llength $moving] buffers standing over $::env(ECO_DETOUR) um off their nets' pins halfway between their driver and loads."
  }
  # ECO_REPAIR_DESIGN = 0 leaves slew to the setup repair, and ECO_SETUP_ARGS adds to its options.
  if {![env_var_equals ECO_REPAIR_DESIGN 0]} {
    repair_design
  }

  # long nets over the slew limit
  # On the routed partition six pins stayed over the slew limit after repair_design, on nets that
  # cross the SRAM wall: routed 160 to 252 um for 43 to 70 um between their pins, round the wall's
  # congestion. The repair buffers a net by the tree between its pins, which reads such a net
  # within the limit. Each net with a pin over the limit on its extracted wires gets a buffer
  # halfway between its driver and the centre of its loads more than 10 um away, which the
  # legalizer moves off any macro; the far loads are driven from it.
  proc slew_violator_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 1060 "Slew violator $name is not a pin."
      }
      set net [sta::sta_to_db_net [$pin net]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    return [dict values $nets]
  }
  proc split_long_nets {cell} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set near [expr {10 * $dbu}]
    set count 0
    foreach net [slew_violator_nets] {
      set driver {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq {} || [llength $loads] == 0} continue
      lassign [$driver getAvgXY] found dx dy
      set far {}
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $near} {
          lappend far $load
        }
      }
      if {[llength $far] == 0} {
        set far $loads
      }
      set sx 0
      set sy 0
      foreach load $far {
        lassign [$load getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
      set y [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
      # With ECO_SPLIT_ALONG_ROUTE = 1 the buffer goes halfway along the routed wire, or the
      # nearest point of it over a row (route_point.tcl).
      if {[env_var_equals ECO_SPLIT_ALONG_ROUTE 1]} {
        set along [route_point::split_point $net $driver $far]
        if {$along ne {}} {
          lassign $along x y routed at
          utl::info FLW 1068 [format "Net %s: split %.1f um along its %.1f um route." [$net getName] $at $routed]
        } else {
          utl::info FLW 1069 "Net [$net getName]: its wire doesn't reach its pins or lies over no row, so the split is halfway between them."
        }
      }
      set pins {}
      foreach load $far {
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          set pin [sta::find_pin [string map {\\ {}} $name]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
          utl::error FLW 1064 "Load $name is not a pin."
        }
        lappend pins $pin
      }
      incr count
      # The names are prefixes, to which insert_buffer adds a number.
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_split -net_name eco_split_net
      utl::info FLW 1061 "Net [$net getName]: [llength $far] of [llength $loads] loads driven from a new $cell at ([format %.1f $x], [format %.1f $y]) um."
    }
    return $count
  }
  if {[info exists ::env(ECO_SPLIT_CELL)] && $::env(ECO_SPLIT_CELL) ne ""} {
    source $::env(FLOW_LIB)/route_point.tcl
    utl::info FLW 1063 "[split_long_nets $::env(ECO_SPLIT_CELL)] nets over the slew limit split."
  }

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_pin_swap \
    {*}[expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]

  repair_timing -hold -hold_margin $hold_margin

  # hold endpoints left over
  # On the routed top the hold repair left 1,306 endpoints below the margin (RSZ-0064), and a
  # second call gained nothing on the worst of them, nor did -allow_setup_violations. It backs out
  # a buffer that raises its driver's slew by a fifth, most likely the rule that binds where a
  # changed net goes from extracted to estimated parasitics. Each endpoint left gets buffers in
  # front of its pin, one at a time, while its setup slack keeps room for another. The cell is the
  # one the hold repair chose, and the names are given because insert_buffer crashed (signal 11)
  # when it made its own.
  set hold_limit [expr {$hold_margin - 0.05}]
  if {[sta::worst_slack -min] < $hold_limit} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set failing {}
    foreach pin [all_registers -data_pins] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold_limit} {
        lappend failing $pin
      }
    }
    set added 0
    set left 0
    foreach pin $failing {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      for {set count 0} {$count < 8} {incr count} {
        if {[get_property $pin slack_min] >= $hold_limit
            || [get_property $pin slack_max] < $setup_margin + 30.0} {
          break
        }
        incr added
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      }
      if {[get_property $pin slack_min] < $hold_limit} {
        incr left
      }
    }
    utl::info FLW 983 "Inserted $added hold buffers at [llength $failing] endpoints, $left left below the margin."
  }
  report_slack "repaired, before routing"
}

# legalization
# A resized cell must stay free as well as a new one. Locked where it stood, a wider master
# overlapped its neighbours, which no router can mend (30 overlaps on the partition).
foreach inst [$block getInsts] {
  if {[kept $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# At the top the legalizer would read each hardened block's bounding box as solid, notch and all.
set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] && $::env(HARD_BLOCKS) ne ""}]
if {$hard_blocks} {
  source $::env(FLOW_LIB)/hier.tcl
  set_hard_block_class COVER
}
detailed_placement
if {$hard_blocks} {
  set_hard_block_class BLOCK
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again
# Those of new, moved or resized cells, and those that the detailed router left with violations.
set changed 0
set nets $drc_nets
foreach inst [$block getInsts] {
  if {[kept $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
}
# A new or moved cell can land under the wires of nets that the repair did not touch, which the
# detailed router keeps as they are: on the partition, 615 M2 shorts stayed from the router's
# fourth iteration on, without this. Nets whose wires or vias on the two lowest routing layers
# overlap a new, moved or resized cell are routed again too; clock nets keep their wires.
set bucket [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  if {[kept $inst]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend boxes $bx,$by $entry
    }
  }
}
set low_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 2} {
    dict set low_layers [$layer getName] 1
  }
}
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set covering 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set hit 0
  $path_itr begin $wire
  while {!$hit && [$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set layer [$path_shape cget -layer]
      if {$layer eq "NULL" || ![dict exists $low_layers [$layer getName]]} continue
      set shape [$path_shape cget -shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
          if {![dict exists $boxes $bx,$by]} continue
          foreach entry [dict get $boxes $bx,$by] {
            lassign $entry cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
  }
  if {$hit} {
    lappend nets $net
    incr covering
  }
}
utl::info FLW 996 "$covering nets have wires over new or moved cells."
# Routed again in part, the partition's repaired block did not converge in three attempts (6,100
# violations after 30 iterations), while the router's first iteration covered the whole block
# anyway. With ECO_ROUTE_ALL every wire of a repaired block is routed again along the kept
# guides, as the first route was. A level's own edits alone are routed in part.
if {$::env(ECO_ROUTE_ALL) && $repair} {
  set nets [$block getNets]
}
foreach net $nets {
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
utl::info FLW 987 "Routing $changed nets again, [llength $drc_nets] of them for the detailed router's violations."
global_route -end_incremental -allow_congestion
global_connect

write_eco
