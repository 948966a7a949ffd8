# The four partition instances by name, and the spine's west and east edges between them.
proc partition_instances {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set partitions [$inst getName] $inst
    }
  }
  if {[lsort [dict keys $partitions]] ne {u_partition_ne u_partition_nw u_partition_se u_partition_sw}} {
    utl::error FLW 1027 "Expected the four partitions, found [lsort [dict keys $partitions]]."
  }
  return $partitions
}

proc spine_edges {partitions} {
  return [list [[[dict get $partitions u_partition_sw] getBBox] xMax] \
    [[[dict get $partitions u_partition_se] getBBox] xMin]]
}
