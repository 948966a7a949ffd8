set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# notch
# Rows over the notch are cut back to its west edge, and so is the first row above it. That row's
# lower rail would lie half in the notch, where the routing obstructions keep pdngen's vias out.
lassign [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $notch_y1 || [$box xMax] <= $notch_x0} continue
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x0 - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $notch_x0 $notch_y0 $notch_x1 $notch_y1
}

# SRAMs
# Venues 0 to 3 go west to east as two facing pairs, pins towards their channel, with the inner two
# back to back on SRAM_WALL_X. Each stands flush with the north edge, lowered to the first height
# that puts its M4 pins on the M4 tracks. The wall stands west of the centre because the notch
# takes the east channel's lower part, and the two channels need about the same area for their
# two venues each. Nets that cross the wall have only M6 over the SRAMs.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $::env(VENUE_PATTERN) [$inst getName] -> venue]} {
    utl::error FLW 904 "No venue in the SRAM name [$inst getName]."
  }
  lappend srams [list $venue $inst]
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 4} {
  utl::error FLW 903 "Expected four SRAMs, found [llength $srams]."
}
set master [[lindex $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set pin [lindex [[$master findMTerm {rd_out[0]}] getMPins] 0]
set pin_box [lindex [$pin getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin count track_pitch
set sram_y [expr {$die_height - $sram_height}]
set sram_y [expr {$sram_y - (($sram_y + $pin_centre - $track_origin) % $track_pitch)}]
set centre [expr {round($::env(SRAM_WALL_X) * $dbu)}]
foreach inst $srams x [list 0 [expr {$centre - $sram_width}] $centre [expr {$die_width - $sram_width}]] \
    orient {MY R0 MY R0} {
  $inst setOrient $orient
  $inst setLocation $x $sram_y
  $inst setPlacementStatus FIRM
}
