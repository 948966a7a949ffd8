# Mends the routed database's violations against an obstruction edge, which the closing rounds
# can't clear because the router routes the net again the same way every time.
#
# On the partition, a net climbs the notch keep-out's edge on the last M3 track beside it. Its M2
# to M3 via there has an M2 end 13 nm from the keep-out, under M2's 18 nm spacing, and each of
# three closing rounds routed it back onto that track, since the tracks beside it are taken by
# other nets climbing the same edge. Blocking the vias on that track and routing the net alone
# again left it there, with its vias in the blocked strip: the router had no other track. So for
# each such marker this step blocks the via layers above and below the marker's layer in a strip
# along the obstruction's facing edge, as wide as the marker across the edge plus the layer's
# spacing, which covers the via cuts on the last track and not those one track further in. It
# then removes the wires of the marker's nets and of every other signal net with a wire on the
# marker's layer or the layers next to it within ROUTE_MEND_REACH of the strip, along the edge
# within ROUTE_MEND_SPAN of the marker, so that the router can give the tracks out again along the
# kept guides. The detailed router (flow/lib/eco_route.tcl) routes them with the strip blocked,
# and the strip is removed again from its result. A strip that reaches a cell with signal pins
# stops the step. Clock nets keep their wires, as they keep their non-default rules.
source $::env(SCRIPTS_DIR)/util.tcl

set strips_file $::env(RESULTS_DIR)/5_2_mend.strips

proc cut_layers {layer} {
  set cuts {}
  foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      lappend cuts $cut
    }
  }
  return $cuts
}

# The strip outside the obstruction's edge that faces the marker, or an empty list where the
# marker lies beside none of its edges.
proc facing_strip {box marker spacing} {
  lassign $marker mx0 my0 mx1 my1
  set ox0 [$box xMin]
  set oy0 [$box yMin]
  set ox1 [$box xMax]
  set oy1 [$box yMax]
  if {$mx1 <= $ox0 && $my1 > $oy0 && $my0 < $oy1} {
    set width [expr {$spacing + $mx1 - $mx0}]
    return [list [expr {$ox0 - $width}] $oy0 $ox0 $oy1]
  }
  if {$mx0 >= $ox1 && $my1 > $oy0 && $my0 < $oy1} {
    set width [expr {$spacing + $mx1 - $mx0}]
    return [list $ox1 $oy0 [expr {$ox1 + $width}] $oy1]
  }
  if {$my1 <= $oy0 && $mx1 > $ox0 && $mx0 < $ox1} {
    set width [expr {$spacing + $my1 - $my0}]
    return [list $ox0 [expr {$oy0 - $width}] $ox1 $oy0]
  }
  if {$my0 >= $oy1 && $mx1 > $ox0 && $mx0 < $ox1} {
    set width [expr {$spacing + $my1 - $my0}]
    return [list $ox0 $oy1 $ox1 [expr {$oy1 + $width}]]
  }
  return {}
}

# The marker's layer and the routing layers above and below it.
proc routing_neighbours {layer} {
  set layers [list $layer]
  foreach cut [cut_layers $layer] {
    foreach next [list [$cut getLowerLayer] [$cut getUpperLayer]] {
      if {$next ne "NULL" && [$next getType] eq "ROUTING" && [lsearch -exact $layers $next] < 0} {
        lappend layers $next
      }
    }
  }
  return $layers
}

# The strip widened by ROUTE_MEND_REACH away from its edge, cut to ROUTE_MEND_SPAN either side of
# the marker along it.
proc free_window {strip marker} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($::env(ROUTE_MEND_REACH) * $dbu)}]
  set span [expr {round($::env(ROUTE_MEND_SPAN) * $dbu)}]
  lassign $strip sx0 sy0 sx1 sy1
  lassign $marker mx0 my0 mx1 my1
  if {$sy1 - $sy0 > $sx1 - $sx0} {
    return [list [expr {$sx0 - $reach}] [expr {max($sy0, $my0 - $span)}] [expr {$sx1 + $reach}] [expr {min($sy1, $my1 + $span)}]]
  }
  return [list [expr {max($sx0, $mx0 - $span)}] [expr {$sy0 - $reach}] [expr {min($sx1, $mx1 + $span)}] [expr {$sy1 + $reach}]]
}

# Signal nets other than clocks with a wire on one of the layers inside one of the windows. The
# walk over the wires is that of nets_over in flow/lib/eco_route.tcl, which is an input of the ECO
# stage: moving it into a shared file would run both levels' ECO stages again.
proc nets_in_windows {windows} {
  set found {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set hit 0
    $path_itr begin $wire
    while {!$hit && [$path_itr getNextPath $path]} {
      while {!$hit && [$path_itr getNextShape $path_shape]} {
        set layer [$path_shape cget -layer]
        set shape [$path_shape cget -shape]
        foreach window $windows {
          lassign $window box layers
          if {[lsearch -exact $layers $layer] < 0} continue
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

if {$::env(MEND_STEP) eq "add"} {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 1080 "The router's report $report is missing."
  }
  set stream [open $report]
  set text [read $stream]
  close $stream

  set markers {}
  foreach block_text [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $block_text -> sources x0 y0 x1 y1 layer_name]} {
      utl::error FLW 1081 "A violation in $report can't be read: [string trim $block_text]"
    }
    if {[string first obstruction: $sources] < 0} continue
    set nets [lmap name [regexp -all -inline {net:\S+} $sources] { string range $name 4 end }]
    lappend markers [list $layer_name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] $nets]
  }
  utl::info FLW 1082 "[llength $markers] router violations against an obstruction."

  set strips {}
  set windows {}
  set doomed {}
  foreach marker $markers {
    lassign $marker layer_name box nets
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error FLW 1083 "The marker's layer $layer_name is not a routing layer."
    }
    lassign $box x0 y0 x1 y1
    set spacing [$layer getSpacing]
    set found 0
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[$obstruction_box getTechLayer] ne $layer} continue
      # the obstruction within a spacing of the marker
      if {[$obstruction_box xMin] > $x1 + $spacing || [$obstruction_box xMax] < $x0 - $spacing
          || [$obstruction_box yMin] > $y1 + $spacing || [$obstruction_box yMax] < $y0 - $spacing} continue
      set strip [facing_strip $obstruction_box $box $spacing]
      if {$strip eq {}} continue
      foreach cut [cut_layers $layer] {
        lappend strips [list [$cut getName] {*}$strip]
      }
      lappend windows [list [free_window $strip $box] [routing_neighbours $layer]]
      incr found
    }
    if {!$found} {
      utl::error FLW 1084 "No obstruction on $layer_name faces the marker at [lmap value $box { expr {$value / double($dbu)} }]."
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1085 "The marker's net $name is not in the database."
      }
      lappend doomed $net
    }
  }

  set strips [lsort -unique $strips]
  # No pin may lie in a strip: only cells without signal pins (taps, end caps) may reach into it.
  foreach strip $strips {
    lassign $strip cut_name sx0 sy0 sx1 sy1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $sx1 || [$box xMax] <= $sx0 || [$box yMin] >= $sy1 || [$box yMax] <= $sy0} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          utl::error FLW 1091 "The via strip on $cut_name reaches [$inst getName], which has signal pins."
        }
      }
    }
  }
  set stream [open $strips_file w]
  foreach strip $strips {
    lassign $strip cut_name sx0 sy0 sx1 sy1
    odb::dbObstruction_create $block [$tech findLayer $cut_name] $sx0 $sy0 $sx1 $sy1
    puts $stream $strip
    utl::info FLW 1086 [format "Via strip on %s from (%.3f, %.3f) to (%.3f, %.3f) um." $cut_name \
      [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}] [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}]]
  }
  close $stream

  set neighbours [nets_in_windows $windows]
  utl::info FLW 1092 "[llength $neighbours] signal nets have wires beside the strips."
  lappend doomed {*}$neighbours
  set routed 0
  foreach net [lsort -unique $doomed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr routed
    }
  }
  utl::info FLW 1087 "$routed nets to route again."
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  set stream [open $::env(RESULTS_DIR)/5_2_eco.nets w]
  puts $stream $routed
  close $stream
} elseif {$::env(MEND_STEP) eq "remove"} {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  set block [ord::get_db_block]
  set stream [open $strips_file]
  set strips [split [string trim [read $stream]] "\n"]
  close $stream
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $strips $key] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $strips]} {
    utl::error FLW 1088 "Removed $removed of the [llength $strips] via strips."
  }
  utl::info FLW 1089 "Removed the $removed via strips."
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  utl::error FLW 1090 "MEND_STEP is add or remove, not '$::env(MEND_STEP)'."
}
