# Spreads pins evenly from 'from' towards 'to' along an edge at coordinate 'line', on the tracks of
# the given layers in turn. 'side' is the direction in which the pins face. A track that would come
# within one spacing of another pin or of a supply wire on that layer is skipped.
proc place_pin_row {pins layers side line from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set length [expr {round(0.24 * $dbu)}]
  set line [expr {round($line * $dbu)}]
  set step [expr {($to - $from) * $dbu / [llength $pins]}]
  set direction [expr {$step < 0 ? -1 : 1}]
  set along [expr {$side in {north south} ? "X" : "Y"}]
  set taken [pin_row_obstacles $block $layers $side $line $length]

  set index 0
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 902 "Port $name not found."
    }
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set half_width [expr {[$layer getWidth] / 2}]
    set gap [$layer getSpacing]
    lassign [[$block findTrackGrid $layer] getGridPattern$along 0] origin count pitch
    set target [expr {$from * $dbu + ($index + 0.5) * $step}]
    set track [expr {$origin + round(($target - $origin) / double($pitch)) * $pitch}]

    while {[pin_row_collides [dict get $taken [$layer getName]] \
              [expr {$track - $half_width - $gap}] [expr {$track + $half_width + $gap}]]} {
      set track [expr {$track + $direction * $pitch}]
      if {($track - $to * $dbu) * $direction > 0} {
        utl::error FLW 901 "No free track for pin $name on [$layer getName]."
      }
    }

    set low [expr {$track - $half_width}]
    set high [expr {$track + $half_width}]
    switch $side {
      north { set box [list $low [expr {$line - $length}] $high $line] }
      south { set box [list $low $line $high [expr {$line + $length}]] }
      east  { set box [list [expr {$line - $length}] $low $line $high] }
      west  { set box [list $line $low [expr {$line + $length}] $high] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    dict lappend taken [$layer getName] [list $low $high]
    incr index
  }
}

# Spans along the edge, by layer, of pins and supply wires that reach within a pin's length and
# an end gap of it. The gap is the deck's end-to-end spacing with room to spare: the partition's
# M5 straps that stop 7 nm beyond the tip of a notch pin gave four M5.S.2 markers (40 nm) in each
# partition (runs/top_closing.rst).
proc pin_row_obstacles {block layers side line length} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$length + round(0.1 * $dbu)}]
  set taken {}
  foreach layer_name $layers {
    dict set taken $layer_name {}
  }
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $box 0]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend shapes [list $shape 1]
        }
      }
    }
  }
  foreach entry $shapes {
    lassign $entry shape supply
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $taken $layer_name]} continue
    if {$side in {north south}} {
      set near [expr {[$shape yMin] <= $line + $reach && [$shape yMax] >= $line - $reach}]
      set span [list [$shape xMin] [$shape xMax]]
    } else {
      set near [expr {[$shape xMin] <= $line + $reach && [$shape xMax] >= $line - $reach}]
      set span [list [$shape yMin] [$shape yMax]]
    }
    if {!$near} continue

    # A supply strap wider than a track needs its width's spacing from the wire that leaves the
    # pin beside it: a notch pin 48 nm from the foot of a 0.12 um M5 strap, where the deck wants
    # 72 nm, left the router with spacing markers that it could not clear.
    if {$supply} {
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set extra [expr {max(0, [$layer getSpacing $width $length] - [$layer getSpacing])}]
      set span [list [expr {[lindex $span 0] - $extra}] [expr {[lindex $span 1] + $extra}]]
    }
    dict lappend taken $layer_name $span
  }
  return $taken
}

proc pin_row_collides {spans low high} {
  foreach span $spans {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      return 1
    }
  }
  return 0
}
