# leaf drivers onto the tree
# Each leaf driver takes the net that the tree built for its stand-in, which is then removed.
foreach entry $::leaf_drivers {
  lassign $entry driver input stand_in
  set net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  [$driver findITerm $input] connect $net
}
detailed_placement

# port budgets on the built tree
# The budgets count from the registers' mean clock arrival, which exists only once the tree is
# built. The SDC is read again for that, ahead of the timing repair that the tree step skipped.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
