# leaf drivers
# Every register is clocked by a leaf driver of its own cluster: a copy of its clock gate, or a
# buffer where the cluster is ungated. The scan stitch has cut each gate's registers, and the
# ungated ones, into clusters of at most CLOCK_LEAF_SIZE and marked each register with its
# cluster (clock_leaf), so that a shift hop stays on one leaf. A driver is placed at the centre of
# its cluster, and gated and ungated registers sit the same number of stages from the root.
# A cluster whose registers spread over more than CLOCK_LEAF_SPAN (half perimeter of their
# locations) is halved along its longer side, since its driver and wire would otherwise be slower
# than the tree can see from a stand-in. Small parts are cut too: a cluster of six, one of them
# 40 um from the rest, gave its BUFx6f a clock slew of 108 ps at the typical corner.
#
# The tree builder would put clock gates and SRAMs on a macro tree of their own and balance it
# against the registers only coarsely. While the tree is built, each driver's clock input is
# therefore left open and a stand-in flop at its place takes its part. The partition's clock tree
# script hands each stand-in's net to its driver afterwards.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
foreach name [list $::env(CLOCK_GATE_CELL) $::env(CLOCK_LEAF_BUFFER) $::env(CLOCK_STAND_IN)] {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    utl::error FLW 930 "No cell $name for the clock tree."
  }
}

proc leaf_of {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    utl::error FLW 931 "[[$iterm getNet] getName] drives [$inst getName]/[[$iterm getMTerm] getName],\
      which is no register clock pin."
  }
  set property [odb::dbIntProperty_find $inst clock_leaf]
  if {$property eq "NULL"} {
    utl::error FLW 933 "Register [$inst getName] has no clock_leaf cluster from the scan stitch."
  }
  return [$property getValue]
}

# Cuts a cluster's clock pins into parts that span at most CLOCK_LEAF_SPAN or are too small to cut.
proc split_wide {pins} {
  set span [expr {round($::env(CLOCK_LEAF_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || $width + $height <= $span} {
    return [list $pins]
  }
  set points {}
  foreach iterm $pins x $xs y $ys {
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {[llength $points] / 2}]
  set halves [list [lrange $points 0 $cut-1] [lrange $points $cut end]]
  concat {*}[lmap half $halves { split_wide [lmap point $half { lindex $point 2 }] }]
}

set ::leaf_drivers {}
proc add_stand_in {driver input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_STAND_IN)]
  set stand_in [odb::dbInst_create $block $master "clock_stand_in_[llength $::leaf_drivers]"]
  [$stand_in findITerm CLK] connect [[$block findBTerm clk] getNet]
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  lappend ::leaf_drivers [list $driver $input $stand_in]
}

# Connects a cluster's registers to the driver's output, and places the driver at their centre.
proc add_driver {driver input output pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  $output setSigType CLOCK
  [$driver findITerm $input] disconnect
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  add_stand_in $driver $input $x $y
}

set root [[$block findBTerm clk] getNet]
set gates {}
set ungated {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {![$master isBlock]} {
    lappend ungated $iterm
  }
}

source $::env(FLOW_LIB)/clock_sram.tcl

# clock gates
set owners [dict create]
set gate_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set clusters [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend clusters [leaf_of $iterm] $iterm
    }
  }
  set number 0
  dict for {leaf leaf_pins} $clusters {
    dict lappend owners $leaf [$gate getName]
    foreach pins [split_wide $leaf_pins] {
      if {$number == 0} {
        $gate swapMaster $gate_master
        set driver $gate
        set output $gated
      } else {
        set driver [odb::dbInst_create $block $gate_master "[$gate getName]_$number"]
        foreach pin {ENA SE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "[$gated getName]_$number"]
        [$driver findITerm GCLK] connect $output
      }
      add_driver $driver CLK $output $pins
      incr number
      incr gate_count
    }
  }
}

# ungated registers
set clusters [dict create]
foreach iterm $ungated {
  dict lappend clusters [leaf_of $iterm] $iterm
}
set buffer_count 0
dict for {leaf leaf_pins} $clusters {
  dict lappend owners $leaf ungated
  set part 0
  foreach pins [split_wide $leaf_pins] {
    set name [expr {$part == 0 ? $leaf : "${leaf}_$part"}]
    set driver [odb::dbInst_create $block $buffer_master "clock_leaf_buffer_$name"]
    set output [odb::dbNet_create $block "clock_leaf_$name"]
    [$driver findITerm Y] connect $output
    add_driver $driver A $output $pins
    incr part
    incr buffer_count
  }
}
dict for {leaf names} $owners {
  if {[llength $names] > 1} {
    utl::error FLW 934 "Cluster $leaf holds registers of [join $names {, }]."
  }
}
utl::info FLW 932 "Clocked the registers from $gate_count copies of [llength $gates] clock gates\
  and $buffer_count leaf buffers."
