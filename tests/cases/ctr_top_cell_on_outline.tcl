# one cell moved onto the band of the south-west partition, on the site and row grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set partition [[$block findInst u_partition_sw] getBBox]
set x [expr {[$core xMin] + (([$partition xMin] + 10000 - [$core xMin]) / $site_width) * $site_width}]
set y [expr {[$core yMin] + (([$partition yMin] + 10000 - [$core yMin]) / $row_height) * $row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation $x $y
    break
  }
}
