# deliberate fault: one scan flop loses its ground connection
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    [$inst findITerm VSS] disconnect
    break
  }
}
