source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/block_clock.tcl

proc clock_arrival {pin {corner slow}} {
  sta::worst_slack_cmd max
  expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner] * 1e12}
}

proc slow_arrival {pin} {
  clock_arrival $pin slow
}

# Registers of ring_clk are left out.
proc mean_arrival {iterms {corner slow}} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrivals [::clock_arrival::at_vertex [lindex [[dict get $::clock_pins $iterm] vertices] 0] rise 1]
    if {[dict exists $arrivals clk $corner]} {
      set total [expr {$total + [dict get $arrivals clk $corner] * 1e12}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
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

# gate copies onto the tree
# A gate at the foot of the builder's macro tree clocked its registers up to 150 ps away from
# the ungated ones, and by different amounts at each corner, since a gated tree spread over the
# hub is mostly wire. The copies that stood in as flops while the tree was built now take the
# nets that the tree made for their stand-ins, which are removed.
set ::clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pins [sta::sta_to_db_pin $pin] $pin
}
set ::copies [dict create]
foreach entry $::gate_stand_ins {
  lassign $entry driver stand_in group
  set net [[$stand_in findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1074 "The tree builder left [$stand_in getName], the stand-in of [$driver getName], unclocked."
  }
  dict unset ::clock_pins [$stand_in findITerm CLK]
  odb::dbInst_destroy $stand_in
  [$driver findITerm CLK] connect $net
  dict set ::copies $driver $group
}
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
utl::info FLW 1026 "$::gate_count gates clocked through [dict size $::copies] copies on the register tree."

# port budgets on the built tree
# The budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the SDC is read again ahead of the timing repair that the tree step skipped. It is
# read after the stand-ins are gone, since one of them can be the register nearest the mean, and
# OpenSTA crashes once a reference pin of an input delay is deleted.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# gate copies against the ungated registers
# A cluster more than 12 ps ahead of the ungated registers' mean at the fast corner, where hold
# binds, is held back by BUFx4 stages.
set gated_pins [dict create]
dict for {driver group} $::copies {
  foreach sink $group {
    dict set gated_pins $sink 1
  }
}
set ::ungated [lmap iterm [dict keys $::clock_pins] { expr {[dict exists $gated_pins $iterm] ? [continue] : $iterm} }]
proc report_copies {label} {
  foreach corner {fast slow} {
    set target [mean_arrival $::ungated $corner]
    set offsets [lmap group [dict values $::copies] { expr {[mean_arrival $group $corner] - $target} }]
    utl::info FLW 1022 [format "Gated clusters %s, %s corner: %+.1f to %+.1f ps from the ungated registers' mean of %.1f ps." \
      $label $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target]
  }
}
report_copies "as built"
set stages 0
for {set round 0} {$round < 3} {incr round} {
  set target [mean_arrival $::ungated fast]
  set offsets [dict map {driver group} $::copies { expr {[mean_arrival $group fast] - $target} }]
  set changed 0
  dict for {driver group} $::copies {
    if {[dict get $offsets $driver] >= -12} continue
    delay_ahead [$driver findITerm CLK] BUFx4_ASAP7_75t_L "[$driver getName]_clock_delay\[$round\]"
    incr stages
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}
report_copies "after $stages BUFx4"
set hub_roots [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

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
# the partition's clock pin and then across the notch to a last buffer 5 um short of the pin.
# The four pins lie symmetric about block centre, so the flights are equal. The long wires lie
# between buffers, where the router keeps clock nets on M4 and above (flow/ctr_top/route_start.tcl);
# the router treats a net into a partition's clock pin as a leaf, which it may route on any layer.
# With the last buffer 62 um from the pin, the north-west flight's last wire went on M2 and gave
# that pin 96.9 ps of slew at the fast corner, against 48 to 57 ps at the other three.
set flight_heads {}
set approach [expr {round(5 * $dbu)}]
foreach entry $::partition_clock_pins {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set last [list [expr {$pin_x + ($pin_x < [lindex $centre 0] ? $approach : -$approach)}] $pin_y]
  set path [list $centre [list [lindex $centre 0] $pin_y] $last]
  set net [clock_repeaters $trunk BUFx12f_ASAP7_75t_L ${name}_clock \
    [list $centre {*}[points_along $path $spacing] $last]]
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
# A partition's registers are clocked, on average, their mean arrival in the partition's view
# after its clock pin. The hub's tree, or each flight where the partitions are the earlier side,
# is held back by BUFx4 stages at its head until that mean meets the hub's registers' mean within
# half a stage.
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

# late leaves beside the port
# The tree builder fed the south strip's registers from its root near block centre, about 100 um
# up the spine and back, so they came up to 77 ps after the registers' mean at the slow corner and
# failed port skew (50 ps). A leaf driver within 60 um of the hub's feed whose registers are more
# than 25 ps late is fed from that net instead, through BUFx4 stages until it meets the mean
# within 12 ps.
proc leaf_groups {} {
  set groups [dict create]
  dict for {iterm pin} $::clock_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
        dict lappend groups [$driver getInst] $iterm
      }
    }
  }
  return $groups
}

lassign [[$block findInst clk_hub_buffer\[0\]] getLocation] feed_x feed_y
set registers [dict keys $::clock_pins]
set register_mean [mean_arrival $registers slow]
set refed [dict create]
dict for {driver group} [leaf_groups] {
  set late [expr {[mean_arrival $group slow] - $register_mean}]
  lassign [$driver getLocation] x y
  if {$late <= 25 || abs($x - $feed_x) + abs($y - $feed_y) > 60 * $dbu} continue
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  $input disconnect
  $input connect $hub
  dict set refed $driver [list $input $group]
}
estimate_parasitics -placement
set stages 0
for {set round 0} {$round < 16 && [dict size $refed] > 0} {incr round} {
  set register_mean [mean_arrival $registers slow]
  set changed 0
  dict for {driver entry} $refed {
    lassign $entry input group
    if {[mean_arrival $group slow] - $register_mean >= -12} continue
    delay_ahead $input BUFx4_ASAP7_75t_L "[$driver getName]_port_delay_$round"
    incr stages
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}
set register_mean [mean_arrival $registers slow]
set offsets [lmap entry [dict values $refed] { expr {[mean_arrival [lindex $entry 1] slow] - $register_mean} }]
if {[llength $offsets] > 0} {
  utl::info FLW 1034 [format "%d late leaves beside the port fed from the hub's net through %d BUFx4, now %+.1f to %+.1f ps from the registers' mean." \
    [dict size $refed] $stages [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
} else {
  utl::info FLW 1034 "No late leaves beside the port."
}

# repair
# A partition's abstract written before its routing (PARTITION_STAGE) gives its registers about
# 40 ps more clock latency than the routed views (277.0 against 233.2 ps at the slow corner), and
# the hold repair here then ran out of buffers (RSZ-0060 after 9,521). With such an abstract, hold
# waits for the final views in the ECO stage.
if {[env_var_equals TOP_HOLD_REPAIR 0]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

# cells against the L
set_hard_block_class BLOCK
if {[check_block_outlines M1]} {
  utl::error FLW 973 "Cells overlap the partitions after the clock tree."
}
global_connect

# partition balance
# The mean arrival at a partition's registers is the arrival at its clock pin plus the registers'
# mean in the partition's view, and is held against the mean arrival at the hub's registers.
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
