# scan chains
# The scan flops of each clock gate, and the ungated ones, are cut into clusters of at most
# CLOCK_LEAF_SIZE flops by halving along the longer side. Each cluster gets a leaf driver of its
# own when the tree is built, which finds the cluster by the flop's clock_leaf property, so that a
# shift hop joins two flops of one leaf except where the order passes from one cluster to the
# next. The clusters are ordered along a snake of horizontal bands over the placed design, and
# the flops within a cluster along the same snake. The order is cut into SCAN_CHAINS chains of
# equal length, so that each chain stays in one part of the floorplan. SDFH has only QN, so each
# flop passes its inverted state on, and a chain of odd length inverts.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(8.64 * $dbu)}]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]

# Cuts a list of {x y item} into parts of at most size items, halving along the longer side.
proc split_cluster {points size} {
  set count [llength $points]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  concat [split_cluster [lrange $points 0 $cut-1] $size] [split_cluster [lrange $points $cut end] $size]
}

proc snake_key {x y band} {
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# The gate of each clock net is looked up once. The ungated net reaches some 6,000 flops, and
# scanning its pins again for each of them takes most of a minute.
set groups [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $gates $clock_net]} {
    set gate ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [[$iterm getInst] getName]
      }
    }
    dict set gates $clock_net $gate
  }
  dict lappend groups [dict get $gates $clock_net] [list {*}[$inst getLocation] $inst]
}

set clusters {}
dict for {gate points} $groups {
  foreach cluster [split_cluster $points $::env(CLOCK_LEAF_SIZE)] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
    set flops {}
    foreach point $cluster {
      lassign $point flop_x flop_y inst
      lappend flops [list {*}[snake_key $flop_x $flop_y $band] [$inst getName] $inst]
    }
    set flops [lsort -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 3 }]
    lappend clusters [list {*}[snake_key $x $y $band] $flops]
  }
}
set clusters [lsort -integer -index 1 $clusters]
set clusters [lsort -integer -index 0 $clusters]

set flops {}
set number 0
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    odb::dbIntProperty_create $inst clock_leaf $number
    lappend flops $inst
  }
  incr number
}
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
if {$length > $::env(SCAN_CHAIN_LIMIT)} {
  utl::error FLW 920 "$chain_count chains of $length flops exceed the limit of $::env(SCAN_CHAIN_LIMIT)."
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

proc add_port_buffer {block master name from to location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  add_port_buffer $block $buffer_master "scan_in_buffer\[$chain\]" [$scan_in getNet] $net [pin_location $scan_in]
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
    }
    set net [$output getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_net $old_net
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  add_port_buffer $block $buffer_master "scan_out_buffer\[$chain\]" $net $port_net [pin_location $scan_out]

  set inverting [expr {[llength $members] % 2 ? "inverting" : "non-inverting"}]
  puts $report "chain $chain [llength $members] flops $inverting [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
utl::info FLW 921 "Stitched [llength $flops] scan flops into $chain_count chains of at most $length."
