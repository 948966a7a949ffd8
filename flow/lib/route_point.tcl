# The point halfway along a routed net
# A net that a split buffer shortens can run round a hardened block, so that the point halfway
# between its pins lies on the block and the legalizer puts the buffer beside one end. Taken
# along the net's routed wire, the halfway point lies on the wire's own path, in a channel.
#
# The wire's segments give a graph: each segment's centre line joins the points on it, a via
# joins the layers at one point, and a branch joins at a point of a segment. The path from the
# node nearest the driver to the node nearest each far load is the shortest in that graph; the
# split point lies halfway along the longest of them, moved along the path to the nearest point
# over a placement row. An empty result means that the wire doesn't reach the pins (a net that
# the repair changed) or that no point of the path lies over a row.

namespace eval route_point {
  # Centre lines of the wire's segments, each {x0 y0 x1 y1} in database units.
  proc segments {wire} {
    set lines {}
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} continue
        set box [$s getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set half [expr {($y1 - $y0) / 2}]
          set y [expr {($y0 + $y1) / 2}]
          lappend lines [list [expr {$x0 + $half}] $y [expr {$x1 - $half}] $y]
        } else {
          set half [expr {($x1 - $x0) / 2}]
          set x [expr {($x0 + $x1) / 2}]
          lappend lines [list $x [expr {$y0 + $half}] $x [expr {$y1 - $half}]]
        }
      }
    }
    return $lines
  }

  # Adjacency {node {neighbour length ...}} over the segments' end points and every other end
  # point that lies on a segment.
  proc graph {lines} {
    set points {}
    foreach line $lines {
      lassign $line x0 y0 x1 y1
      dict set points "$x0,$y0" [list $x0 $y0]
      dict set points "$x1,$y1" [list $x1 $y1]
    }
    set adjacency [dict create]
    foreach key [dict keys $points] {
      dict set adjacency $key {}
    }
    foreach line $lines {
      lassign $line x0 y0 x1 y1
      set on {}
      dict for {key point} $points {
        lassign $point x y
        if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
          lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $key]
        }
      }
      set on [lsort -integer -index 0 $on]
      for {set i 1} {$i < [llength $on]} {incr i} {
        lassign [lindex $on [expr {$i - 1}]] d0 a
        lassign [lindex $on $i] d1 b
        if {$a eq $b} continue
        dict lappend adjacency $a $b [expr {$d1 - $d0}]
        dict lappend adjacency $b $a [expr {$d1 - $d0}]
      }
    }
    return $adjacency
  }

  proc nearest {adjacency x y} {
    set best {}
    set best_distance {}
    foreach key [dict keys $adjacency] {
      lassign [split $key ,] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    list $best $best_distance
  }

  # Shortest distances and predecessors from one node (Dijkstra over a few hundred nodes).
  proc shortest {adjacency source} {
    set distance [dict create $source 0]
    set previous [dict create]
    set open [dict create $source 0]
    while {[dict size $open] > 0} {
      set node {}
      set best {}
      dict for {key value} $open {
        if {$best eq {} || $value < $best} {
          set node $key
          set best $value
        }
      }
      dict unset open $node
      foreach {next length} [dict get $adjacency $node] {
        set candidate [expr {$best + $length}]
        if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
          dict set distance $next $candidate
          dict set previous $next $node
          dict set open $next $candidate
        }
      }
    }
    list $distance $previous
  }

  proc over_row {rows x y} {
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }

  # The point at distance `at` along a path given as a list of nodes.
  proc point_at {path at} {
    set walked 0
    lassign [split [lindex $path 0] ,] x y
    foreach key [lrange $path 1 end] {
      lassign [split $key ,] nx ny
      set length [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$walked + $length >= $at && $length > 0} {
        set f [expr {double($at - $walked) / $length}]
        return [list [expr {round($x + $f * ($nx - $x))}] [expr {round($y + $f * ($ny - $y))}]]
      }
      set walked [expr {$walked + $length}]
      set x $nx
      set y $ny
    }
    list $x $y
  }

  proc split_point {net driver far {reach_um 3.0}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set adjacency [graph [segments $wire]]
    if {[dict size $adjacency] == 0} {
      return {}
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [nearest $adjacency $dx $dy] source gap
    if {$gap > $reach} {
      return {}
    }
    lassign [shortest $adjacency $source] distance previous
    set target {}
    set longest -1
    foreach load $far {
      lassign [$load getAvgXY] found lx ly
      lassign [nearest $adjacency $lx $ly] node gap
      if {$gap > $reach || ![dict exists $distance $node]} {
        return {}
      }
      if {[dict get $distance $node] > $longest} {
        set longest [dict get $distance $node]
        set target $node
      }
    }
    set path [list $target]
    while {[lindex $path 0] ne $source} {
      set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    set rows [lmap row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    # From halfway, outwards in steps of one micron to either side, the first point over a row.
    set half [expr {$longest / 2}]
    for {set step 0} {$step <= $half} {incr step $dbu} {
      foreach at [list [expr {$half + $step}] [expr {$half - $step}]] {
        lassign [point_at $path $at] x y
        if {[over_row $rows $x $y]} {
          return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($longest) / $dbu}] [expr {double($at) / $dbu}]]
        }
      }
    }
    return {}
  }
}
