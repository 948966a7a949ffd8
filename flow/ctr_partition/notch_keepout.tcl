# keep-out along the notch
# The detailed router ran M6 wires on the track next to the notch's top edge and dropped vias to
# M5 there, with their M5 enclosure 69 nm from the obstruction, under the spacing that the
# obstruction asks for as wide metal, and left them for 60 iterations (4 violations on the
# fourth layout). M6 keeps a further 0.1 um clear along the top edge, and M5 along the west edge.
# The pins on those edges (M5 on the top edge, M4 and M6 on the west edge) leave across the
# strips, and the M6 strip stops 0.2 um short of each top-edge pin, whose route may rise to M6
# at once: without the gap, lat_data[8] found no other way clear of VDD's vias on the next row's
# rail. Pieces under 1 um between pins are left out, so the strip covers the edge beside the row
# of stream pins. M4 stays free along the top edge for the same reason (8 such pins shorted with it kept).
# The strips are made once the pins are placed.
proc notch_keepout {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $dbu)}]
  lassign [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set gap [expr {round(0.2 * $dbu)}]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] <= $y1 && [$box yMax] >= $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
          lappend pins [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
        }
      }
    }
  }
  set strips [list M5 [list [expr {$x0 - $margin}] $y0 $x0 [expr {$y1 + $margin}]]]
  set left [expr {$x0 - $margin}]
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin from to
    if {$from - $left >= $dbu} {
      lappend strips M6 [list $left $y1 $from [expr {$y1 + $margin}]]
    }
    set left [expr {max($left, $to)}]
  }
  if {$x1 - $left >= $dbu} {
    lappend strips M6 [list $left $y1 $x1 [expr {$y1 + $margin}]]
  }
  set made {}
  foreach {layer_name strip} $strips {
    set layer [$tech findLayer $layer_name]
    set present 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $strip} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block $layer {*}$strip
      lappend made [list $layer_name {*}$strip]
    }
  }
  return $made
}
