# SRAM clock pins
# Each SRAM's clock pin takes a stand-in of its own and no leaf driver, so the SRAM is clocked one
# stage ahead of the registers. Its inputs need 50 ps of hold, which that stage covers without
# delay buffers, and its write paths have several hundred picoseconds of setup slack to give.
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 925 "SRAM [$inst getName] has no clock."
  }
  $pin disconnect
  lassign [$pin getAvgXY] found x y
  add_stand_in $inst clk $x $y
  incr sram_count
}
utl::info FLW 926 "Took $sram_count SRAM clock pins off the clock net for the tree."
