read_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set notch [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

# routing layers
set limits [open $::env(PROJECT_HOME)/signoff/$::env(DESIGN_NAME).limits.toml]
set text [read $limits]
close $limits
if {![regexp -line {^top_layer = "(\w+)"} $text -> top_layer] ||
    ![regexp -line {^top_supply_layer = "(\w+)"} $text -> top_supply_layer]} {
  error "the limits file gives no top_layer or top_supply_layer"
}
check "signal layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
check "clock layers" [expr {[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] ne "NULL"
  && [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]}] \
  "from $::env(MIN_CLK_ROUTING_LAYER)"
set supply_layers {}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq [list $top_supply_layer]}] "on [join $supply_layers {, }]"
check "supply grid" [expr {$highest <= [[$tech findLayer $top_supply_layer] getRoutingLevel]}] \
  "highest strap on M$highest"

# tracks
# M4 to M7 tracks must start half a pitch from the origin in both directions.
foreach layer_name {M4 M5 M6 M7} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set good 1
  foreach axis {X Y} {
    lassign [$grid getGridPattern$axis 0] origin count step
    if {$origin * 2 != $step} {
      set good 0
    }
  }
  check "$layer_name tracks" $good "half-pitch offsets"
}

# keep-outs
set blockages [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
check "notch blockage" [expr {$notch in $blockages}] "placement blockage over [lmap value $notch { um $value }]"
set obstructed {}
foreach obstruction [$block getObstructions] {
  if {[box_of [$obstruction getBBox]] eq $notch} {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] <= [[$tech findLayer $top_supply_layer] getRoutingLevel] && [$layer getName] ni $obstructed} {
    lappend missing [$layer getName]
  }
}
check "notch obstructions" [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing on [join $missing {, }]" : "on M1 to $top_supply_layer"}]
set rows_in_notch [llength [lmap row [$block getRows] { if {![overlaps [box_of [$row getBBox]] $notch]} continue; set row }]]
check "notch rows" [expr {$rows_in_notch == 0}] "$rows_in_notch rows"
set cells_in_notch 0
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $notch]} {
    incr cells_in_notch
  }
}
check "notch cells" [expr {$cells_in_notch == 0}] "$cells_in_notch instances"
set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_of $shape] $notch]} {
        incr wires_in_notch
      }
    }
  }
}
check "notch grid" [expr {$wires_in_notch == 0}] "$wires_in_notch supply shapes"

# SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
check "SRAM count" [expr {[llength $srams] == 4}] "[llength $srams] macros"
set venues [lmap inst $srams { expr {[regexp $::env(VENUE_PATTERN) [$inst getName] -> venue] ? $venue : "?"} }]
check "SRAM order" [expr {$venues eq {0 1 2 3}}] "venues $venues from west to east"
set band [expr {round($::env(SRAM_BAND) * $dbu)}]
set m4_pitch [[$tech findLayer M4] getPitch]
foreach inst $srams orient {MY R0 MY R0} {
  set box [$inst getBBox]
  check "SRAM [$inst getName]" [expr {[$inst getOrient] eq $orient && [$box yMin] >= $die_height - $band
      && $die_height - [$box yMax] < $m4_pitch}] \
    "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], top [um [expr {$die_height - [$box yMax]}]] below the edge"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {([$pin yMin] + [$pin yMax]) / 2 % $m4_pitch != $m4_pitch / 2} {
      incr off_track
    }
  }
  check "SRAM [$inst getName] pins" [expr {$off_track == 0}] "$off_track pins off the M4 tracks"
}
set boxes [lmap inst $srams { $inst getBBox }]
set wall_x [expr {round($::env(SRAM_WALL_X) * $dbu)}]
check "SRAM flush" [expr {[[lindex $boxes 0] xMin] == 0 && [[lindex $boxes 3] xMax] == $die_width
    && [[lindex $boxes 1] xMax] == $wall_x && [[lindex $boxes 2] xMin] == $wall_x}] \
  "outer pair on the die edges, inner pair back to back at [um $wall_x] um"
set channels [list [[lindex $boxes 0] xMax] [[lindex $boxes 1] xMin] [[lindex $boxes 2] xMax] [[lindex $boxes 3] xMin]]

# The west channel runs the full height and the east one stops at the notch, so the two are
# held to about the same free area rather than the same width.
set west_area [expr {double([lindex $channels 1] - [lindex $channels 0]) * $die_height}]
set east_area [expr {double([lindex $channels 3] - [lindex $channels 2]) * ($die_height - $notch_y1)}]
set ratio [expr {$east_area / $west_area}]
check "channels" [expr {$ratio > 0.9 && $ratio < 1.1}] \
  "[um [expr {[lindex $channels 1] - [lindex $channels 0]}]] and [um [expr {[lindex $channels 3] - [lindex $channels 2]}]] um wide, east to west area [format %.2f $ratio]"

# pins
# Feed pins stand on the north edge over the channel of their venue's SRAM pair. Every other
# signal pin stands on a notch edge, the clock pin nearest the inner corner.
set misplaced {}
set off_track {}
set nearest {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$layer getName] ni {M4 M5 M6}} {
    lappend misplaced "$name on [$layer getName]"
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set pitch [$layer getPitch]
  set across [expr {[$layer getDirection] eq "VERTICAL" ? $x : $y}]
  if {$across % $pitch != $pitch / 2} {
    lappend off_track $name
  }
  if {[regexp {^feed_[ab]_(valid|last|data)\[(\d+)\]$} $name -> field bit]} {
    set venue [expr {$field eq "data" ? $bit / 64 : $bit}]
    lassign [lrange $channels [expr {$venue / 2 * 2}] [expr {$venue / 2 * 2 + 1}]] low high
    if {[$shape yMax] != $die_height || $x < $low || $x > $high} {
      lappend misplaced "$name at [um $x] [um $y]"
    }
    continue
  }
  set on_west_edge [expr {[$shape xMax] == $notch_x0 && $y > $notch_y0 && $y < $notch_y1}]
  set on_north_edge [expr {[$shape yMin] == $notch_y1 && $x > $notch_x0 && $x < $notch_x1}]
  if {!$on_west_edge && !$on_north_edge} {
    lappend misplaced "$name at [um $x] [um $y]"
  }
  lappend nearest [list [expr {abs($x - $notch_x0) + abs($y - $notch_y1)}] $name]
}
check "pin sides" [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {; }] : "feeds north, others on the notch"}]
check "pin tracks" [expr {![llength $off_track]}] "[llength $off_track] pins off their tracks [lrange $off_track 0 9]"
set first [lindex [lsort -integer -index 0 $nearest] 0 1]
check "clock pin" [expr {$first eq "clk"}] "nearest the inner corner: $first"

# pin clearance
# A signal pin's tip keeps 0.1 um from a supply wire on its layer that lies across its end, and
# its sides and corners keep the spacing that the wire's width asks for on that layer (72 nm from
# a 0.12 um M5 strap, where the narrowest wires need 24 nm). Four notch pins whose tips
# stopped 7 nm short of the M5 straps broke the deck's end-to-end spacing (M5.S.2, 40 nm) in
# every partition, and the sign-off's DRC windows of the partition drew none of them
# (runs/top_closing.rst).
set end_gap [expr {round(0.1 * $dbu)}]
set supply_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend supply_wires [[$wire getTechLayer] getName] [box_of $wire]
      }
    }
  }
}
set crowded {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr pin_count
      set layer [$shape getTechLayer]
      if {![dict exists $supply_wires [$layer getName]]} continue
      lassign [box_of $shape] x0 y0 x1 y1
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      foreach wire [dict get $supply_wires [$layer getName]] {
        lassign $wire wx0 wy0 wx1 wy1
        set spacing [$layer getSpacing [expr {min($wx1 - $wx0, $wy1 - $wy0)}] $length]
        set dx [expr {max($wx0 - $x1, $x0 - $wx1)}]
        set dy [expr {max($wy0 - $y1, $y0 - $wy1)}]
        set across [expr {$vertical ? $dx : $dy}]
        set along [expr {$vertical ? $dy : $dx}]
        if {$across < 0 && $along < $end_gap} {
          set close "tip [um $along] um"
        } elseif {$along < 0 && $across < $spacing} {
          set close "side [um $across] um"
        } elseif {$across >= 0 && $along >= 0 && hypot($dx, $dy) < $spacing} {
          set close "corner [um [expr {round(hypot($dx, $dy))}]] um"
        } else {
          continue
        }
        lappend crowded "[$bterm getName] [$layer getName] $close"
        break
      }
    }
  }
}
check "pin clearance" [expr {$pin_count > 0 && ![llength $crowded]}] \
  "[llength $crowded] of $pin_count pins too close to a supply wire [lrange $crowded 0 9]"

# utilization
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {double($die_width) * $die_height - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
check "utilization" [expr {abs($utilization - $::env(UTILIZATION_TARGET)) <= $::env(UTILIZATION_TOLERANCE)}] \
  [format "%.1f%% of the L's free area, for %s%% within %s points" $utilization $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE)]

# scan chains
# Each chain is traced from its scan_in port through buffers and inverters, flop by flop, to its
# scan_out port.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [scan_loads [$output getNet]] {
            lappend found [lreplace $load 2 2 [expr {[lindex $load 2] ^ ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return $found
}

set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chain 0
set lengths {}
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set ending ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} {
      set ending $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
    incr inversions
  }
  lappend lengths $length
  incr chained $length
  check "chain $chain" [expr {$ending eq "scan_out\[$chain\]" && $length <= $::env(SCAN_CHAIN_LIMIT) && $length > 0}] \
    "$length flops to $ending, [expr {$inversions % 2 ? "inverting" : "non-inverting"}]"
  incr chain
}
check "chain count" [expr {$chain == $::env(SCAN_CHAINS)}] "$chain chains"
check "chain coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

if {$failures} {
  utl::error FLW 940 "$failures floorplan checks failed."
}
puts "floorplan checks passed"
