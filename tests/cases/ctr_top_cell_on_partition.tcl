# one cell moved onto the band of the south-west partition
set block [ord::get_db_block]
set partition [[$block findInst u_partition_sw] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$partition xMin] + 10000}] [expr {[$partition yMin] + 10000}]
    break
  }
}
