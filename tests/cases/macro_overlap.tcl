# deliberate fault: the venue 2 SRAM is moved 8.64 um west, onto the venue 1 SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $::env(VENUE_PATTERN) [$inst getName] -> venue] && $venue == 2} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 8640}] $y
    $inst setPlacementStatus FIRM
  }
}
