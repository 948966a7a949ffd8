source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/place_pins.tcl

# supplies
# The grid is checked here rather than at the final report: a grid whose strips had no via from
# M5 to M8 passed the floorplan and failed only after detailed routing.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}

# feed ports
# Each feed port sits on the die edge over the partition pin that it feeds, on the nearest M5
# track that no supply strap or other pin takes.
set edge_layer [$tech findLayer M5]
set pin_length [expr {round(0.24 * $dbu)}]
set half_width [expr {[$edge_layer getWidth] / 2}]
set clearance [expr {$half_width + [$edge_layer getSpacing]}]
lassign [[$block findTrackGrid $edge_layer] getGridPatternX 0] track_origin track_count track_pitch
set taken [dict create \
  north [dict get [pin_row_obstacles $block M5 north [$die yMax] $pin_length] M5] \
  south [dict get [pin_row_obstacles $block M5 south [$die yMin] $pin_length] M5]]
set feed_spans {}
foreach port [get_ports {feed_a_* feed_b_*}] {
  set name [get_name $port]
  regexp {^(feed_[ab]_[a-z]+)\[(\d+)\]$} $name -> bus bit
  set lanes [expr {$bus in {feed_a_data feed_b_data} ? 256 : 4}]
  set partition [lindex {u_partition_nw u_partition_ne u_partition_sw u_partition_se} [expr {$bit / $lanes}]]
  set iterm [[dict get $partitions $partition] findITerm "$bus\[[expr {$bit % $lanes}]\]"]
  set pin_box [$iterm getBBox]
  set target [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set side [expr {$partition in {u_partition_nw u_partition_ne} ? "north" : "south"}]

  set nearest [expr {$track_origin + round(($target - $track_origin) / double($track_pitch)) * $track_pitch}]
  set x ""
  for {set step 0} {$step < 20 && $x eq ""} {incr step} {
    foreach candidate [list [expr {$nearest + $step * $track_pitch}] [expr {$nearest - $step * $track_pitch}]] {
      if {![pin_row_collides [dict get $taken $side] [expr {$candidate - $clearance}] [expr {$candidate + $clearance}]]} {
        set x $candidate
        break
      }
    }
  }
  if {$x eq ""} {
    utl::error FLW 965 "No free M5 track near the partition pin of $name."
  }
  dict lappend taken $side [list [expr {$x - $half_width}] [expr {$x + $half_width}]]

  if {$side eq "north"} {
    set box [list [expr {$x - $half_width}] [expr {[$die yMax] - $pin_length}] [expr {$x + $half_width}] [$die yMax]]
  } else {
    set box [list [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [expr {[$die yMin] + $pin_length}]]
    dict lappend feed_spans [expr {$partition eq "u_partition_sw" ? "west" : "east"}] $x
  }
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin $edge_layer {*}$box
  $bpin setPlacementStatus FIRM
}

# spine foot ports
# The clock pins take the middle of the spine's south end, so that the clock reaches the centre
# of the hub on its axis. The other ports spread out to the nearest feed ports on each side.
proc bus {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2 / double($dbu)}]
set margin 1.0
set west_end [expr {[tcl::mathfunc::max {*}[dict get $feed_spans west]] / double($dbu) + $margin}]
set east_end [expr {[tcl::mathfunc::min {*}[dict get $feed_spans east]] / double($dbu) - $margin}]

set west_pins [list clk rst_n out_valid out_gap {*}[bus out_venue*] {*}[bus out_record*] out_ready \
  recovery_valid recovery_last {*}[bus recovery_venue*] {*}[bus recovery_data*] recovery_ready \
  scan_enable test_mode {*}[bus scan_in*]]
set east_pins [list ring_clk ring_rst_n ring_in_valid {*}[bus ring_in_data*] ring_out_valid \
  {*}[bus ring_out_data*] late_valid late_last {*}[bus late_venue*] {*}[bus late_data*] late_ready \
  {*}[bus scan_out*]]
place_pin_row $west_pins {M5 M7} south [expr {[$die yMin] / double($dbu)}] $centre $west_end
place_pin_row $east_pins {M5 M7} south [expr {[$die yMin] / double($dbu)}] $centre $east_end

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 964 "Port [$bterm getName] has no place on the die edge."
  }
}

# spine tracks
# Every port of the spine's south end runs up the spine to the hub, so the spine must hold one
# vertical track for each of their nets, across its narrowest part, after the tracks that supply
# wires take. The cut is made halfway up the partitions' bands south of the notches.
set spine_x0 [[[dict get $partitions u_partition_sw] getBBox] xMax]
set spine_x1 [[[dict get $partitions u_partition_se] getBBox] xMin]
set band_y0 [[[dict get $partitions u_partition_sw] getBBox] yMin]
set band_y1 [lindex [lsort -integer [lmap notch [instance_outline [dict get $partitions u_partition_sw] M1] {
  expr {[lindex $notch 2] == $spine_x0 ? [lindex $notch 3] : [continue]}
}]] 0]
set cut_y [expr {($band_y0 + $band_y1) / 2}]

set nets [llength [concat $west_pins $east_pins]]
set free 0
set fixed 0
foreach layer_name {M3 M5 M7} {
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
  set supply {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[$shape yMin] <= $cut_y && [$shape yMax] >= $cut_y} {
          lappend supply [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set first [expr {$origin + int(ceil(($spine_x0 + $clearance - $origin) / double($pitch))) * $pitch}]
  for {set x $first} {$x + $clearance <= $spine_x1} {incr x $pitch} {
    if {[pin_row_collides $supply [expr {$x - $clearance}] [expr {$x + $clearance}]]} {
      incr fixed
    } else {
      incr free
    }
  }
}
utl::info FLW 966 [format "Spine of %.2f um: %d vertical tracks on M3, M5 and M7, %d of them taken by supply wires, for %d nets of the south end." \
  [expr {($spine_x1 - $spine_x0) / double($dbu)}] [expr {$free + $fixed}] $fixed $nets]
if {$free < $nets} {
  utl::error FLW 967 "The spine has $free free tracks for $nets nets."
}
