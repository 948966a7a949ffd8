source $::env(FLOW_LIB)/hier.tcl

# repair on global-route parasitics
# The stage's own repair is off at the top (see the flow settings), so slew, setup and hold are
# repaired here, with the partitions set as covers while the new cells are legalized. Of the 36
# pins over the slew limit on the routed top, the placement estimates had caught none and the
# global route's two.
estimate_parasitics -global_routing
repair_design -slew_margin 20
# Hold waits for the final views where the abstract is an early one (clock.tcl).
if {[env_var_equals TOP_HOLD_REPAIR 0]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
global_route -start_incremental
set_hard_block_class COVER
detailed_placement
set_hard_block_class BLOCK
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# spine at global route
# Every net that runs from the south strip to the hub crosses the spine between the SRAM bands
# of SW and SE. The nets whose guides cross the middle of that band are counted on each
# vertical layer against the tracks there that no supply wire takes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source $::env(BLOCK_DIR)/spine.tcl
set partitions [partition_instances]
lassign [spine_edges $partitions] spine_x0 spine_x1
set band_y0 [[[dict get $partitions u_partition_sw] getBBox] yMin]
set band_y1 [lindex [lsort -integer [lmap notch [instance_outline [dict get $partitions u_partition_sw] M1] {
  expr {[lindex $notch 2] == $spine_x0 ? [lindex $notch 3] : [continue]}
}]] 0]
set cut_y [expr {($band_y0 + $band_y1) / 2}]

set crossing {}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    if {[$box yMin] <= $cut_y && [$box yMax] >= $cut_y && [$box xMax] > $spine_x0 && [$box xMin] < $spine_x1} {
      dict set crossing [[$guide getLayer] getName] [$net getName] 1
    }
  }
}
if {$guides == 0} {
  utl::error FLW 1020 "No routing guides to count the spine from."
}

set total_nets 0
set total_free 0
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
  set free 0
  set first [expr {$origin + int(ceil(($spine_x0 + $clearance - $origin) / double($pitch))) * $pitch}]
  for {set x $first} {$x + $clearance <= $spine_x1} {incr x $pitch} {
    set taken 0
    foreach span $supply {
      if {[lindex $span 0] < $x + $clearance && [lindex $span 1] > $x - $clearance} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      incr free
    }
  }
  set nets [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
  incr total_nets $nets
  incr total_free $free
  utl::info FLW 1021 [format "Spine at y %.2f um, %s: %d nets on %d free tracks." \
    [expr {$cut_y / double($dbu)}] $layer_name $nets $free]
}
utl::info FLW 1022 [format "Spine of %.2f um: %d nets on %d free vertical tracks (%.0f%%)." \
  [expr {($spine_x1 - $spine_x0) / double($dbu)}] $total_nets $total_free [expr {100.0 * $total_nets / $total_free}]]

# signal layers for detailed routing
set stray 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr stray
    }
  }
}
if {$stray} {
  utl::error FLW 1023 "$stray routing guides run on M8, which carries only the supply."
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The M7 obstructions along the spine's edges served the global router only.
if {![info exists ::spine_edge_obstructions]} {
  utl::error FLW 1026 "The spine edges' M7 obstructions are not on record."
}
foreach obstruction $::spine_edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}
