# leaf drivers onto the tree
# Each leaf driver takes the net that the tree built for its stand-in, which is then removed.
foreach entry $::leaf_drivers {
  lassign $entry driver input stand_in
  set net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  [$driver findITerm $input] connect $net
}
detailed_placement

# early leaves
# The stand-ins hide how fast each leaf driver is, so a light or compact cluster, or one at the
# end of a short branch, clocks its registers early. A leaf whose first register is clocked more
# than CLOCK_LEAF_LEAD ahead of the registers' mean gets a buffer ahead of its driver, in up to
# two rounds, which keeps it under the mean. A leaf whose registers launch a path with less than
# CLOCK_LEAF_SLACK of setup slack keeps its early clock, since the far level-1 node, clocked at
# the end of a short branch, launches the partition's tightest loop.
set ::clock_tree_built 1
set delay_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_DELAY)]
set delay_count 0
for {set round 0} {$round < 2} {incr round} {
  read_sdc $::env(BLOCK_SDC)
  estimate_parasitics -placement
  set leaves {}
  set total 0.0
  set count 0
  foreach entry $::leaf_drivers {
    lassign $entry driver input
    if {[[$driver getMaster] isBlock]} continue
    set registers {}
    set times {}
    foreach iterm [[[$driver findITerm [expr {$input eq "CLK" ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers [$iterm getInst]
        lappend times [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
    set total [expr {$total + [tcl::mathop::+ {*}$times]}]
    incr count [llength $times]
    lappend leaves [list $driver $input [tcl::mathfunc::min {*}$times] $registers]
  }
  set mean [expr {$total / $count}]
  set held 0
  set kept 0
  foreach leaf $leaves {
    lassign $leaf driver input first registers
    if {$first >= $mean - $::env(CLOCK_LEAF_LEAD)} continue
    set slack 1e9
    foreach register $registers {
      foreach output [$register getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin_slack [get_property [get_pins [$register getName]/[[$output getMTerm] getName]] slack_max]
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
    }
    if {$slack < $::env(CLOCK_LEAF_SLACK)} {
      incr kept
      continue
    }
    set pin [$driver findITerm $input]
    set net [$pin getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] $delay_master "clock_leaf_delay_$delay_count"]
    set delayed [odb::dbNet_create [ord::get_db_block] "clock_leaf_delay_$delay_count"]
    $delayed setSigType CLOCK
    $pin disconnect
    $pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr delay_count
    incr held
  }
  utl::info FLW 936 [format "Round %d: registers' mean clock arrival %.1f ps, %d of %d leaves held back,\
    %d early ones kept for setup." $round $mean $held [llength $leaves] $kept]
  detailed_placement
}

# port budgets on the built tree
# The budgets count from the registers' mean clock arrival, which exists only once the tree is
# built. The SDC is read again for that, ahead of the timing repair that the tree step skipped.
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
