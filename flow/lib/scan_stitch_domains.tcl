# scan chains across clock domains
# The scan flops are grouped by the clock port that drives them and ordered along a snake of
# horizontal bands within each group, then cut into SCAN_CHAINS chains of equal length. The scan
# ports are timed on the clock of the largest group, so every chain begins and ends in that group,
# and the other groups sit in the middle of the last chain. Where a chain passes from one group to
# another, a lockup latch (LOCKUP_LATCH, open while its clock is low) is clocked with the flop
# ahead of it, so that the next flop samples data held for half a cycle. SDFH has only QN, so each
# flop passes its inverted state on, and a chain of odd length inverts. The cells and nets made
# here carry no bracket in their names: a SPEF reader takes a flat NAME[N] for a bus bit, and then
# loses the cell's pins (seen at the partition's sign-off power check).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(8.64 * $dbu)}]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set latch_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]
if {$latch_master eq "NULL"} {
  utl::error FLW 1001 "Lockup latch $::env(LOCKUP_LATCH) not found."
}

# Clock port of a clock pin, traced back through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 1002 "The clock of scan flop [$inst getName] reaches no clock port."
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend groups $port [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
}
if {[dict size $groups] == 0} {
  utl::error FLW 1003 "No scan flops to stitch."
}

set ports [lsort [dict keys $groups]]
set ports [lmap entry [lsort -integer -decreasing -index 1 [lmap port $ports {
  list $port [llength [dict get $groups $port]]
}]] { lindex $entry 0 }]
set ordered {}
set domain {}
foreach port $ports {
  set entries [lsort -index 2 [dict get $groups $port]]
  set entries [lsort -integer -index 1 $entries]
  foreach entry [lsort -integer -index 0 $entries] {
    set flop [lindex $entry 3]
    dict lappend ordered $port $flop
    dict set domain $flop $port
  }
}

set main [dict get $ordered [lindex $ports 0]]
set others [concat {*}[lmap port [lrange $ports 1 end] { dict get $ordered $port }]]
set total [expr {[llength $main] + [llength $others]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
if {$length > $::env(SCAN_CHAIN_LIMIT)} {
  utl::error FLW 1004 "$chain_count chains of $length flops exceed the limit of $::env(SCAN_CHAIN_LIMIT)."
}
set last_start [expr {($chain_count - 1) * $length}]
set last_length [expr {$total - $last_start}]
if {[llength $others] && [llength $others] > $last_length - 2} {
  utl::error FLW 1008 "The last chain of $last_length flops cannot hold the [llength $others] flops\
    of the smaller clock groups between flops of [lindex $ports 0]."
}
set split [expr {$last_start + ($last_length - [llength $others]) / 2}]
set flops [concat [lrange $main 0 [expr {$split - 1}]] $others [lrange $main $split end]]

# chain ends
# The crossing check fails a chain that ends on a synchronizer's first stage (SYNC_FIRST_STAGES,
# instance name patterns), so such a flop swaps places with the nearest flop of its group before it.
proc sync_first_stage {flop} {
  foreach pattern [env_var_or_empty SYNC_FIRST_STAGES] {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# Removes a net that drives nothing, with the tie cell or buffers that drove it alone.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc add_cell {block master name connections location} {
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[sync_first_stage [lindex $members end]]} {
    set last [lindex $members end]
    set index [expr {[llength $members] - 2}]
    while {$index >= 0 && ([sync_first_stage [lindex $members $index]] ||
                           [dict get $domain [lindex $members $index]] ne [dict get $domain $last])} {
      incr index -1
    }
    if {$index < 0} {
      utl::error FLW 1005 "Chain $chain can only end on a synchronizer's first stage."
    }
    set swap [lindex $members $index]
    set members [lreplace $members $index $index $last]
    set members [lreplace $members end end $swap]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 1006 "Chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port."
  }
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_cell $block $buffer_master "scan_in_buffer_$chain" [dict create A [$scan_in getNet] Y $net] \
    [pin_location $scan_in]

  set previous ""
  foreach flop $members {
    if {$previous ne "" && [dict get $domain $flop] ne [dict get $domain $previous]} {
      set held [odb::dbNet_create $block "scan_lockup_$latches"]
      set latch [add_cell $block $latch_master "scan_lockup_latch_$latches" \
        [dict create D $net CLK [[$previous findITerm CLK] getNet] Q $held] [$previous getLocation]]
      lassign [$previous getLocation] x y
      puts $report [format "lockup %s chain %d after %s (%s) before %s (%s) at %.2f %.2f um" \
        [$latch getName] $chain [$previous getName] [dict get $domain $previous] \
        [$flop getName] [dict get $domain $flop] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set net $held
      incr latches
    }
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
    }
    set net [$output getNet]
    set previous $flop
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  add_cell $block $buffer_master "scan_out_buffer_$chain" [dict create A $net Y $port_net] \
    [pin_location $scan_out]

  set clocks [lsort -unique [lmap flop $members { dict get $domain $flop }]]
  set inverting [expr {[llength $members] % 2 ? "inverting" : "non-inverting"}]
  puts $report "chain $chain [llength $members] flops $inverting clocks [join $clocks ,]\
    [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
utl::info FLW 1007 "Stitched $total scan flops into $chain_count chains of at most $length,\
  with $latches lockup latches."
