# hardened blocks' outlines
# Sign-off's macro check and the legalizer read each hardened block's bounding box, so at the top
# every cell in a partition's notch counts as an overlap there. This check holds the cells to the
# blocks' own outlines on M1 instead.
read_db $::env(RESULTS_DIR)/$::env(OUTLINE_STAGE).odb
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
source $::env(FLOW_LIB)/hier.tcl
set overlaps [check_block_outlines M1]
if {$overlaps > 0} {
  puts "FAIL outlines: $overlaps cells overlap a hardened block's outline"
  exit 1
}
puts "PASS outlines"
