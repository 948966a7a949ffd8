source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/block_clock.tcl

# port budgets on the built tree
# The budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the SDC is read again ahead of the timing repair that the tree step skipped.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow] * 1e12}
}

proc mean_slow_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [slow_arrival [dict get $::clock_pins $iterm]]}]
  }
  expr {$total / [llength $iterms]}
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spacing [expr {80 * $dbu}]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set root_port [$block findBTerm clk]
set root [$root_port getNet]
set root_box [[lindex [$root_port getBPins] 0] getBBox]
set root_point [list [expr {([$root_box xMin] + [$root_box xMax]) / 2}] [expr {[$root_box yMax] + round(2 * $dbu)}]]
set hub_roots [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# gated trees
# A clock gate is clocked ahead of its registers by its own delay and by the tree behind it, and
# its enable is timed against that early edge. Every gated tree deeper than two buffers is
# rebuilt as one buffer beside the gate and one leaf buffer for each group of registers. The gate
# is moved beside the cell that drives its enable, so that the wire to the registers is driven
# by a BUFx24 instead of the enable's driver. Leaves near the gate are held back to the latest
# one, and the gate's clock is then delayed until its registers meet the tree's mean as built.
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set ::clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]] {
  dict set ::clock_pins [sta::sta_to_db_pin $pin] $pin
}
set tree_mean [mean_clock_arrival clk slow]
set gated_leaves [dict create]
set gated_sinks [dict create]
foreach gate $gates {
  lassign [gated_tree $gate] sinks buffers depth
  if {$depth > 2} {
    foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $gate setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    set leaves [flatten_gated_tree $gate BUFx24_ASAP7_75t_L 20]
    utl::info FLW 1021 "[$gate getName]: gated tree of depth $depth rebuilt with [llength $leaves] leaves for [llength $sinks] registers."
    dict set gated_leaves $gate $leaves
    dict set gated_sinks $gate $sinks
  }
}
estimate_parasitics -placement

dict for {gate leaves} $gated_leaves {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [lmap entry $leaves { mean_slow_arrival [lindex $entry 1] }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set held 0
    foreach entry $leaves arrival $arrivals {
      if {$latest - $arrival > 12} {
        set leaf [lindex $entry 0]
        delay_ahead [$leaf findITerm A] BUFx4_ASAP7_75t_L "[$leaf getName]_delay\[$round\]"
        incr held
      }
    }
    if {$held == 0} break
    estimate_parasitics -placement
  }
  set arrivals [lmap entry $leaves { mean_slow_arrival [lindex $entry 1] }]
  utl::info FLW 1024 [format "%s: leaves from %.1f to %.1f ps." [$gate getName] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

dict for {gate sinks} $gated_sinks {
  set clock_pin [$gate findITerm CLK]
  set early [expr {$tree_mean - [mean_slow_arrival $sinks]}]
  set stages 0
  while {$early > 12 && $stages < 8} {
    delay_ahead $clock_pin BUFx4_ASAP7_75t_L "[$gate getName]_clock_delay\[$stages\]"
    incr stages
    estimate_parasitics -placement
    set early [expr {$tree_mean - [mean_slow_arrival $sinks]}]
  }
  set gate_arrival [slow_arrival [dict get $::clock_pins $clock_pin]]
  utl::info FLW 1022 [format "%s: clock at %.1f ps after %d BUFx4, registers %.1f ps after it and %+.1f ps from the mean of %.1f ps." \
    [$gate getName] $gate_arrival $stages [expr {$tree_mean - $early - $gate_arrival}] [expr {-$early}] $tree_mean]
}

# enables from input ports
# An input's budget counts from the registers' mean, and a gate's clock comes ahead of it, so
# the buffer at each port that reaches a gate's enable is given a strong drive, and a repeater
# halfway to its loads where they lie far up the spine.
set port_buffers [dict create]
foreach gate $gates {
  dict for {port loads} [input_ports_of [$gate findITerm ENA]] {
    foreach load $loads {
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} [[$load getMaster] getName] -> flavour]} {
        dict set port_buffers $load BUFx12f_ASAP7_75t_$flavour
      }
    }
  }
}
set repeaters 0
dict for {buffer master} $port_buffers {
  $buffer swapMaster [[ord::get_db] findMaster $master]
  lassign [$buffer getLocation] buffer_x buffer_y
  set far {}
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 40 * $dbu} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} continue
  set x [expr {round(($buffer_x + [tcl::mathop::+ {*}[lmap load $far { lindex [$load getAvgXY] 1 }]] / [llength $far]) / 2)}]
  set y [expr {round(($buffer_y + [tcl::mathop::+ {*}[lmap load $far { lindex [$load getAvgXY] 2 }]] / [llength $far]) / 2)}]
  set net [clock_repeaters [[$buffer findITerm Y] getNet] $master "[$buffer getName]_repeater" [list [list $x $y]]]
  $net setSigType SIGNAL
  foreach load $far {
    $load disconnect
    $load connect $net
  }
  incr repeaters
}
utl::info FLW 1023 "[dict size $port_buffers] port buffers ahead of clock-gate enables set to BUFx12f, $repeaters with a repeater halfway to loads over 40 um away."

# trunk up the spine
# The clock runs from the port at the spine's south end to block centre through a BUFx24 at the
# port and repeaters at most 80 um apart.
set port_net [clock_repeaters $root BUFx24_ASAP7_75t_L clk_port [list $root_point]]
set trunk [clock_repeaters $port_net BUFx24_ASAP7_75t_L clk_trunk \
  [list {*}[points_along [list $root_point $centre] $spacing] $centre]]

# flights to the partitions
# Each flight starts with its own buffer at block centre, runs along the spine to the height of
# the partition's clock pin and then across the notch to it. The four pins lie symmetric about
# block centre, so the flights are equal.
set flight_heads {}
foreach entry $::partition_clock_pins {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set path [list $centre [list [lindex $centre 0] $pin_y] [list $pin_x $pin_y]]
  set net [clock_repeaters $trunk BUFx12f_ASAP7_75t_L ${name}_clock [list $centre {*}[points_along $path $spacing]]]
  $iterm connect $net
  lappend flight_heads [[$block findInst ${name}_clock_buffer\[0\]] findITerm A]
}

# hub tree
# The hub's tree is fed beside the port, where the tree builder rooted it, so that the wires to
# its root buffers stay as the builder balanced them.
set hub [clock_repeaters $port_net BUFx12f_ASAP7_75t_L clk_hub [list $root_point]]
foreach iterm $hub_roots {
  $iterm connect $hub
}
set hub_head [[$block findInst clk_hub_buffer\[0\]] findITerm A]
estimate_parasitics -placement

# balance
# A partition's registers see the clock its insertion delay after its pin. The hub's tree, or
# each flight where the partitions are the earlier side, is held back by BUFx4 stages at its
# head until the partitions' registers meet the hub's mean within half a stage.
proc partition_offset {} {
  set hub_mean [mean_clock_arrival clk slow]
  set total 0.0
  foreach entry $::partition_clock_pins {
    set arrival [slow_arrival [sta::find_pin [[[lindex $entry 0] getInst] getName]/clk]]
    set total [expr {$total + $arrival + $::partition_insertion - $hub_mean}]
  }
  expr {$total / [llength $::partition_clock_pins]}
}

set offset [partition_offset]
utl::info FLW 1018 [format "Partitions' registers %+.1f ps from the hub's before balancing." $offset]
set side [expr {$offset > 0 ? "hub" : "partitions"}]
set stages 0
while {abs($offset) > 12 && ($offset > 0) == ($side eq "hub") && $stages < 24} {
  if {$side eq "hub"} {
    delay_ahead $hub_head BUFx4_ASAP7_75t_L "clk_hub_delay\[$stages\]"
  } else {
    foreach head $flight_heads {
      delay_ahead $head BUFx4_ASAP7_75t_L "[[$head getInst] getName]_delay\[$stages\]"
    }
  }
  incr stages
  estimate_parasitics -placement
  set offset [partition_offset]
}
utl::info FLW 1019 [format "%s held back by %d BUFx4, partitions' registers now %+.1f ps from the hub's." \
  [expr {$side eq "hub" ? "Hub tree" : "Each flight"}] $stages $offset]

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

# cells against the L
set_hard_block_class BLOCK
if {[check_block_outlines M1]} {
  utl::error FLW 973 "Cells overlap the partitions after the clock tree."
}
global_connect

# partition balance
# A partition's registers see the clock at the arrival at its clock pin plus its insertion
# delay, which is held against the mean arrival at the hub's registers.
set hub_mean [mean_clock_arrival clk slow]
foreach pin [get_pins u_partition_*/clk] {
  set arrival [slow_arrival $pin]
  set offset [expr {$arrival + $::partition_insertion - $hub_mean}]
  utl::info FLW 1013 [format "%s: clock pin at %.1f ps, its registers at %.1f ps, %+.1f ps from the hub's mean of %.1f ps." \
    [get_full_name $pin] $arrival [expr {$arrival + $::partition_insertion}] $offset $hub_mean]
  if {abs($offset) > 30} {
    utl::warn FLW 1014 [format "%s is clocked %+.1f ps from the hub's registers." [get_full_name $pin] $offset]
  }
}
