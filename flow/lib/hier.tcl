# Rectangles, in database units, of a block's outline: its die polygon less any hard placement
# blockage that reaches the die edge. A block cut to an L by such a blockage gets the L.
proc block_outline {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set count [odb::Points_size $points]
  set corners {}
  for {set i 0} {$i < $count} {incr i} {
    set point [odb::Points_get $points $i]
    lappend corners [list [$point x] [$point y]]
  }
  set outline [polygon_set $corners]

  # The final report takes the notch's blockage off for the GDS, so on the final database the
  # partition's NOTCH_AREA stands for it; the abstract of the routed partition had lost its L.
  if {[info exists ::env(NOTCH_AREA)] && $::env(NOTCH_AREA) ne ""} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set notch [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }]
    set outline [odb::subtractSet $outline [odb::newSetFromRect {*}$notch]]
  }
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] &&
        [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} continue
    set outline [odb::subtractSet $outline \
      [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return [lmap rect [odb::getRectangles $outline] {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }]
}

# Rectilinear polygon to a rectangle set, cut into horizontal slabs at every corner height.
proc polygon_set {corners} {
  set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
  set edges {}
  foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    if {[lindex $a 0] == [lindex $b 0]} {
      lappend edges [list [lindex $a 0] {*}[lsort -integer [list [lindex $a 1] [lindex $b 1]]]]
    }
  }
  set result [odb::newSetFromRect 0 0 0 0]
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings [lsort -integer [lmap edge $edges {
      lassign $edge x y0 y1
      expr {$y0 < $middle && $y1 > $middle ? $x : [continue]}
    }]]
    foreach {x0 x1} $crossings {
      set result [odb::orSet $result [odb::newSetFromRect $x0 $low $x1 $high]]
    }
  }
  return $result
}

# Abstract LEF of a hardened block whose outline is not its bounding box. Every layer up to
# solid_layer is obstructed over the outline alone, higher layers keep their own shapes inside
# it, and the outline itself is stated on the OVERLAP layer. write_abstract_lef obstructs the
# whole bounding box, or with a polygon die the notch itself, so neither leaves the top any room
# in the notch. The symmetry (X, Y or both) says how the top may mirror the block, and the note
# opens the file as a comment.
proc write_outline_abstract {file_name solid_layer symmetry note} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set outline [block_outline $block]

  set solid {}
  foreach layer [$tech getLayers] {
    lappend solid [$layer getName]
    if {[$layer getName] eq $solid_layer} break
  }
  if {[lindex $solid end] ne $solid_layer} {
    utl::error FLW 950 "Layer $solid_layer not found."
  }

  set draft $file_name.draft
  write_abstract_lef $draft
  set stream [open $draft]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $draft

  set class [lsearch -regexp $lines {^\s*CLASS\s+BLOCK}]
  if {$class < 0} {
    utl::error FLW 956 "The abstract of [$block getName] has no CLASS BLOCK line."
  }
  set lines [linsert $lines [expr {$class + 1}] "  SYMMETRY $symmetry ;"]

  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  set end [lsearch -regexp -start $start $lines {^\s*END\s*$}]
  if {$start < 0 || $end < 0} {
    utl::error FLW 951 "No obstruction section in the abstract of [$block getName]."
  }

  set shapes {}
  set layer_name ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      dict lappend shapes $layer_name
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $layer_name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 952 "Unexpected line in the abstract: $line"
    }
  }

  set obstruction [list "  OBS"]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "OVERLAP"} continue
    if {$name in $solid} {
      set boxes $outline
    } elseif {[dict exists $shapes $name]} {
      set boxes {}
      foreach box [dict get $shapes $name] {
        lassign $box x0 y0 x1 y1
        foreach part $outline {
          lassign $part u0 v0 u1 v1
          set clipped [list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] \
                         [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]]
          if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
            lappend boxes $clipped
          }
        }
      }
    } else {
      continue
    }
    if {$boxes eq {}} continue
    lappend obstruction "    LAYER $name ;"
    foreach box $boxes {
      lappend obstruction "      RECT [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]] ;"
    }
  }

  # outline for the placers
  # The kit's technology LEF defines no OVERLAP layer, so OpenDB drops these rectangles, and
  # everything after them in the section, with ODB-0176. They therefore come last.
  lappend obstruction "    LAYER OVERLAP ;"
  foreach box $outline {
    lappend obstruction "      RECT [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]] ;"
  }

  set stream [open $file_name w]
  puts $stream "# $note"
  puts $stream [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstruction [lrange $lines $end end]] "\n"]
  close $stream
}

# Rectangles, in database units, that a placed hardened block covers at the top: the
# obstructions of its master on the given layer, moved to the instance. Only the orientations
# that keep the block upright are handled.
proc instance_outline {inst layer_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 954 "[$inst getName] is placed $orient, which is not upright."
  }
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL"} continue
    if {[[$obstruction getTechLayer] getName] ne $layer_name} continue
    set x0 [$obstruction xMin]
    set x1 [$obstruction xMax]
    set y0 [$obstruction yMin]
    set y1 [$obstruction yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend boxes [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
                     [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
  }
  if {$boxes eq {}} {
    utl::error FLW 953 "[$inst getName] has no obstruction on $layer_name to take its outline from."
  }
  return $boxes
}

# Cuts every row where it meets one of the boxes, widened by the halo, and keeps the rest.
proc cut_rows_under {boxes halo_x halo_y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set free [list [list [$bounds xMin] [$bounds xMax]]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 - $halo_y >= [$bounds yMax] || $y1 + $halo_y <= [$bounds yMin]} continue
      set cut_low [expr {$x0 - $halo_x}]
      set cut_high [expr {$x1 + $halo_x}]
      set next {}
      foreach span $free {
        lassign $span low high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend next $span
          continue
        }
        if {$cut_low > $low} {
          lappend next [list $low $cut_low]
        }
        if {$cut_high < $high} {
          lappend next [list $cut_high $high]
        }
      }
      set free $next
    }
    if {[llength $free] == 1 && $free eq [list [list [$bounds xMin] [$bounds xMax]]]} continue

    set name [$row getName]
    set origin_x [$bounds xMin]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach span $free {
      lassign $span low high
      set first [expr {$origin_x + int(ceil(($low - $origin_x) / double($step))) * $step}]
      set sites [expr {($high - $first) / $step}]
      if {$sites < 1} continue
      odb::dbRow_create $block ${name}_$index $site $first $origin_y $orient HORIZONTAL $sites $step
      incr index
    }
  }
}

# Sets the LEF class of the hardened blocks' masters. tapcell, the global placer and
# improve_placement take a block's bounding box as solid, notch and all, even where its master
# has an OVERLAP outline, but they leave a cover alone, and the rows that stay under no L keep
# cells out of each block. The legalizer and the overlap check of check_placement read the
# OVERLAP outline. Routing reads the obstructions either way, and each stage that sets COVER
# restores BLOCK before it writes its database.
proc set_hard_block_class {class} {
  foreach name $::env(HARD_BLOCKS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 955 "Hardened block $name is not loaded."
    }
    $master setType $class
  }
}

# Holds every placed standard cell to the outlines of the hardened blocks, on the layer that
# carries them in the blocks' abstracts, and counts the cells in the blocks' notches. Returns
# the number of cells on a block.
proc check_block_outlines {layer_name} {
  set block [ord::get_db_block]
  set outlines {}
  set notches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [instance_outline $inst $layer_name]
    lappend outlines {*}$outline
    set box [$inst getBBox]
    set notch [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach part $outline {
      set notch [odb::subtractSet $notch [odb::newSetFromRect {*}$part]]
    }
    foreach rect [odb::getRectangles $notch] {
      lappend notches [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  set overlaps 0
  set cells 0
  set in_notches 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} continue
    incr cells
    set box [$inst getBBox]
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::warn FLW 970 "[$inst getName] overlaps a hardened block."
        incr overlaps
        break
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach notch $notches {
      lassign $notch x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr in_notches
        break
      }
    }
  }
  utl::info FLW 972 "$cells cells placed, $in_notches of them in the notches, $overlaps on a hardened block."
  return $overlaps
}

# Counts the signal pin shapes of a placed block whose centre line misses the top's tracks of
# their layer in its preferred direction, for the given layers.
proc count_off_track_pins {inst layer_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set misses 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ni $layer_names} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      } else {
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
      if {($centre - $origin) % $pitch} {
        incr misses
      }
    }
  }
  return $misses
}
