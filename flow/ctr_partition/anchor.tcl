# far channel node
# The registers of the east pair's level-1 node are held in a compact block at the middle of the
# channel's south end during global placement, between the offers of venues 2 and 3 and as near
# level 2 as the channel allows. Left free, the placer draws them to level 2 at the inner corner
# and stretches the two head queues across the die. They are released for legalization after.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
set low [[[lindex $srams 2] getBBox] xMax]
set high [[[lindex $srams 3] getBBox] xMin]
set y0 [expr {round([lindex $::env(NOTCH_AREA) 3] * $dbu)}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y0 && [$box xMin] >= $low && [$box xMax] <= $high} {
    lappend rows [list [$box yMin] $row]
  }
}
if {![llength $rows]} {
  utl::error FLW 907 "No rows in the far channel."
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
set site [[lindex $rows 0] getSite]
set spacing [expr {2 * [$site getWidth]}]
set middle [expr {([[[lindex $rows 0] getBBox] xMin] + [[[lindex $rows 0] getBBox] xMax]) / 2}]
set x0 [expr {$middle - round(12.0 * $dbu)}]
set x1 [expr {$middle + round(12.0 * $dbu)}]

set row_index 0
set x $x0
set anchored 0
foreach inst [$block getInsts] {
  if {![string match u_level1_1.* [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x1} {
    incr row_index
    set x $x0
  }
  set row [lindex $rows $row_index]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + ($x - $origin_x + [$site getWidth] - 1) / [$site getWidth] * [$site getWidth]}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $spacing}]
  incr anchored
}
utl::info FLW 906 "Held $anchored level-1 registers at the south end of the far channel."
