# anchors
# Standard cells that a block held in place for global placement are released for legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_LIB)/scan_stitch.tcl
