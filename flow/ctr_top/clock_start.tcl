source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/block_clock.tcl

# The tree builder reads the partitions as covers, like the placer, and the cells are held to
# the L again once the tree is built.
set_hard_block_class COVER

# partition insertion delay
# The delay is the mean clock arrival at the partition's registers, read from the abstract in
# every run, since the partition's own tree may change. The max_clock_tree_path arc would give
# the latest register instead. A view written from a placed partition has ideal clocks, and its
# mean is 0.
set ::partition_insertion [block_mean_arrival $::env(ABSTRACT_DIR)/ctr_partition_slow.clock clk]
set ::partition_insertion_fast [block_mean_arrival $::env(ABSTRACT_DIR)/ctr_partition_fast.clock clk]
utl::info FLW 1012 [format "Partition registers' mean clock arrival: %.1f ps slow, %.1f ps typical, %.1f ps fast." \
  $::partition_insertion [block_mean_arrival $::env(ABSTRACT_DIR)/ctr_partition_typical.clock clk] \
  $::partition_insertion_fast]

# partition clock pins
# The tree builder would put a partition whose view has the arc on the macro tree with the clock
# gates and balance it against the registers only coarsely. The partitions' clock pins are taken
# off the clock net here and clocked from block centre by flights of their own once the tree is
# built.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(HARD_BLOCKS)} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 1016 "Partition [$inst getName] has no clock."
  }
  lappend ::partition_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::partition_clock_pins] != 4} {
  utl::error FLW 1017 "Found [llength $::partition_clock_pins] partition clock pins, not 4."
}

# gate copies
# Each clock gate is copied beside every cluster of at most CLOCK_GATE_CLUSTER of its registers
# spanning at most CLOCK_GATE_SPAN. While the tree is built, each copy's clock input is left open
# and a stand-in flop at its place takes its part, so that the builder clocks the copies as it
# clocks the registers. The tree script hands each stand-in's net to its copy.
proc compact_clusters {iterms limit span} {
  set clusters {}
  foreach group [pin_clusters $iterms $limit] {
    set xs [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $width > $span} {
      lappend clusters {*}[compact_clusters $group [expr {([llength $group] + 1) / 2}] $span]
    } else {
      lappend clusters $group
    }
  }
  return $clusters
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set stand_in_master [[ord::get_db] findMaster $::env(CLOCK_STAND_IN)]
set span [expr {round($::env(CLOCK_GATE_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stand_in_places [dict create]
set ::gate_stand_ins {}
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach gate $gates {
  lassign [gated_tree $gate] sinks buffers
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  foreach sink $sinks {
    $sink disconnect
  }
  set gated [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [compact_clusters $sinks $::env(CLOCK_GATE_CLUSTER) $span] {
    if {$index == 0} {
      set driver $gate
      set output $gated
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[$gated getName]_copy_$index"]
      [$driver findITerm GCLK] connect $output
    }
    $output setSigType CLOCK
    $driver swapMaster $gate_master
    set x 0
    set y 0
    foreach sink $group {
      $sink connect $output
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm CLK] disconnect
    # Two clusters can share a centre, as register-file rows of two banks placed alike do, and
    # the tree builder then leaves all but one of the stand-ins there unclocked. A stand-in
    # moves along by a site until its place is its own.
    while {[dict exists $stand_in_places "$x $y"]} {
      incr x $site_width
    }
    dict set stand_in_places "$x $y" 1
    set stand_in [odb::dbInst_create $block $stand_in_master "clock_gate_stand_in_[llength $::gate_stand_ins]"]
    [$stand_in findITerm CLK] connect $root
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus PLACED
    lappend ::gate_stand_ins [list $driver $stand_in $group]
    incr index
  }
}
set ::gate_count [llength $gates]
utl::info FLW 1028 "$::gate_count clock gates stand in for [llength $::gate_stand_ins] copies while the tree is built."
