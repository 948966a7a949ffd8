source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set failures {}
proc fail {check message} {
  global failures
  lappend failures "$check: $message"
  puts "FAIL $check: $message"
}

# Prints every line of a report as a failure, so that nothing in it passes unread.
proc fail_on_lines {check text} {
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      fail $check [string trim $line]
    }
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# constraints
# Reading the block's own SDC prints nothing when every name in it matches. with_output_to_variable
# drops a Tcl error raised inside it, so each command also sets a flag that only a finished
# command reaches.
set ::read_done 0
with_output_to_variable messages { read_sdc $::env(BLOCK_SDC); set ::read_done 1 }
if {!$::read_done} {
  append messages "\nread_sdc stopped with an error"
}
fail_on_lines sdc $messages
estimate_parasitics -placement
set ::read_done 0
with_output_to_variable messages { check_setup -verbose; set ::read_done 1 }
if {!$::read_done} {
  append messages "\ncheck_setup stopped with an error"
}
fail_on_lines constrained $messages

# check_setup lists no output port that lacks a delay, so every endpoint is asked for its slack.
set endpoints [concat [all_outputs] [all_registers -data_pins]]
foreach inst [get_cells -hierarchical *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend endpoints {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
}
set unconstrained {}
foreach endpoint $endpoints {
  set slack [get_property $endpoint slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    lappend unconstrained [get_full_name $endpoint]
  }
}
if {[llength $unconstrained]} {
  fail constrained "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail placement "$unplaced instances are not placed"
}

# check_placement's padding check scans a block's bounding box even where its master states an
# OVERLAP outline, so it flags a partition for every cell in its notch. Such a padding marker is
# left out, and a cell on the outline itself still fails the overlap check.
set outlined {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
      lappend outlined [$inst getName]
      break
    }
  }
}
if {[catch { check_placement -verbose } result]} {
  set markers [$block findMarkerCategory DPL]
  if {![string match *DPL-0033* $result] || $markers eq "NULL"} {
    fail placement $result
  } else {
    foreach category [$markers getMarkerCategories] {
      foreach marker [$category getMarkers] {
        if {[$category getName] eq "Padding_failures" && [$marker getName] in $outlined} {
          puts "note placement: padding of [$marker getName] left out, its outline is on OVERLAP"
          continue
        }
        fail placement "[$category getName] [$marker getName]"
      }
    }
  }
} elseif {[string is integer -strict $result] && $result > 0} {
  fail placement "check_placement reports $result violations"
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macro "$name lies outside the die"
  }
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$x % $grid || $y % $grid} {
    fail macro "$name is off the manufacturing grid"
  }
  set symmetry [list R0 [expr {[[$inst getMaster] getSymmetryX] ? "MX" : ""}] \
    [expr {[[$inst getMaster] getSymmetryY] ? "MY" : ""}] \
    [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY] ? "R180" : ""}]]
  if {[$inst getOrient] ni $symmetry} {
    fail macro "$name is in [$inst getOrient], which its symmetry does not allow"
  }
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      fail macro "$name overlaps a placement blockage"
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail macro "$name overlaps [$other getName]"
    }
  }
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail supply "$open_pins supply pins in all are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch { check_power_grid -net [$net getName] } message]} {
    fail supply "[$net getName]: $message"
  }
}

# figures
set scene_slow [sta::find_scene slow]
set scene_fast [sta::find_scene fast]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_fast min]]
puts [format "setup at slow corner: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold at fast corner: WNS %.1f ps" $hold_wns]
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1

set die_area [expr {double([$die dx]) * [$die dy]}]
set notch_area 0.0
if {[info exists ::env(NOTCH_AREA)]} {
  lassign [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1
  set notch_area [expr {double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
}

# Filler and decap cells (CORE SPACER) fill what placement left free, so on a final database
# they would count the free area as used: the area figures leave them out and give their count.
set cell_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 physical 0 slvt 0 fill 0]
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fill
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  lassign [$inst getLocation] x y
  lappend centres [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $area]
  if {[$master getType] ne "CORE"} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set name [$master getName]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[$inst findITerm SI] ne "NULL"} { dict incr counts flops }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
}
set free_area [expr {$die_area - $notch_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
puts [format "cells %d (scan flops %d, buffers and inverters %d, SLVT %d), taps and end caps %d, fill and decap %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts slvt] \
  [dict get $counts physical] [dict get $counts fill] [llength $macros]]
puts [format "utilization of the free area: %.1f%% (%.0f of %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
puts [format "SLVT share: %.1f%% of cells" $slvt_share]
if {[info exists ::env(SLVT_LIMIT)] && $slvt_share > $::env(SLVT_LIMIT)} {
  fail slvt [format "%.1f%% of cells are SLVT, over %s%%" $slvt_share $::env(SLVT_LIMIT)]
}

# Channels lie between macros whose pins face each other, from their lower edge to the die's top.
if {[info exists ::env(CHANNEL_DENSITY_LIMIT)]} {
  set sorted [lmap entry [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] $inst }]] { lindex $entry 1 }]
  foreach {west east} $sorted {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set y1 [$die yMax]
    set inside 0.0
    foreach centre $centres {
      lassign $centre x y area
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside [expr {$inside + $area}]
      }
    }
    set density [expr {100.0 * $inside / (double($x1 - $x0) * ($y1 - $y0))}]
    puts [format "channel %.2f to %.2f um: density %.1f%%" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $density]
    if {$density > $::env(CHANNEL_DENSITY_LIMIT)} {
      fail channel [format "density %.1f%% between %s and %s is over %s%%" $density [$west getName] [$east getName] $::env(CHANNEL_DENSITY_LIMIT)]
    }
  }
}

if {[llength $failures]} {
  utl::error FLW 930 "[llength $failures] place-stage checks failed."
}
puts "place-stage checks passed"
