# deliberate faults: the venue 0 SRAM turns its pins to the west edge, and the clock pin moves to
# the north edge above that SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $::env(VENUE_PATTERN) [$inst getName] -> venue] && $venue == 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
set clock [$block findBTerm clk]
foreach bpin [$clock getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $clock]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 9996 [expr {$top - 240}] 10020 $top
$bpin setPlacementStatus FIRM
