source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(FLOW_LIB)/eco_report.tcl
extract_corners $::env(RESULTS_DIR)/5_2_detail.odb 5_2_eco_routed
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

# names
# A SPEF reader takes a flat name that ends in [N] for a bus bit, so the cells and nets that the
# flow made with such names (the scan port buffers) lose their pins' parasitics at sign-off.
# They are renamed with the index after an underscore. Port nets keep their ports' names. A flat
# cell name with [N] inside (the top's clk_hub_delay[N]_buffer) lost its nets' parasitics too.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[^./\\]+$} $name] && [regsub -all {\[([0-9]+)\]} $name {_\1} flat]} {
    $inst rename $flat
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [regexp {^([^./\\]+)\[([0-9]+)\]$} [$net getName] -> stem index]} {
    $net rename ${stem}_$index
    incr renamed
  }
}
# A cell named like a net (the partition's clock_leaf_delay_N) makes the reader take the net's
# internal nodes, NAME:N, for pins of that cell, and the net's parasitics are lost. Such a cell
# takes a suffix.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
utl::info FLW 991 "Renamed $renamed cells and nets made by the flow."

# The repaired database goes to the detailed router in a session of its own, which holds no
# timing data, with the count of nets that it has to route.
proc write_eco {} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr nets
    }
  }
  utl::info FLW 993 "$nets nets to route."
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  set stream [open $::env(RESULTS_DIR)/5_2_eco.nets w]
  puts $stream $nets
  close $stream
}

set setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 0.0}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 0.0}]
if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin
    && [sta::max_slew_violation_count] == 0 && [llength $drc_nets] == 0} {
  utl::info FLW 986 "No ECO needed."
  write_eco
  exit
}
if {![env_var_equals ECO_REPAIR 1]} {
  utl::warn FLW 988 "ECO repair is switched off; the routed database passes through with its violations."
  write_eco
  exit
}

# repair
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
# ECO_REPAIR_DESIGN = 0 leaves slew to the setup repair, and ECO_SETUP_ARGS adds to its options.
if {![env_var_equals ECO_REPAIR_DESIGN 0]} {
  repair_design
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
# anyway. With ECO_ROUTE_ALL every wire is routed again along the kept guides, as the first
# route was.
if {$::env(ECO_ROUTE_ALL)} {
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
