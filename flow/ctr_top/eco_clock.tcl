source $::env(FLOW_LIB)/block_clock.tcl

# port leaves on the routed tree
# The tree step holds each leaf that it feeds from the hub's net beside the port to the registers'
# mean on estimated wires. Routed, the builder's tree came about 80 ps later than its estimate
# while the chains of BUFx4 did not, which left those leaves and their gates early: the enables
# of the held-data gate's copies read -69.6 ps. On extracted parasitics each chain now gets BUFx4
# stages until its registers meet the mean within 12 ps.
proc arrival_mean {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals clk slow]} {
      set total [expr {$total + [dict get $arrivals clk slow] * 1e12}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

set block [ord::get_db_block]
set registers [all_registers -clock_pins]
set register_iterms [dict create]
foreach pin $registers {
  dict set register_iterms [sta::sta_to_db_pin $pin] $pin
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_port_delay_[0-9]+_buffer$} [$inst getName] -> leaf_name]} continue
  set leaf [$block findInst $leaf_name]
  if {$leaf eq "NULL" || [dict exists $leaves $leaf]} continue
  set is_gate [string match ICG* [[$leaf getMaster] getName]]
  set output [$leaf findITerm [expr {$is_gate ? "GCLK" : "Y"}]]
  set group [lmap iterm [[$output getNet] getITerms] {
    expr {[dict exists $register_iterms $iterm] ? [dict get $register_iterms $iterm] : [continue]}
  }]
  dict set leaves $leaf [list [$leaf findITerm [expr {$is_gate ? "CLK" : "A"}]] $group]
}
if {[dict size $leaves] == 0} {
  utl::error FLW 1036 "No leaf fed from the hub's net beside the port."
}

set stages 0
for {set round 0} {$round < 8} {incr round} {
  set mean [arrival_mean $registers]
  set changed 0
  dict for {leaf entry} $leaves {
    lassign $entry input group
    if {[arrival_mean $group] - $mean >= -12} continue
    delay_ahead $input BUFx4_ASAP7_75t_L "[$leaf getName]_port_delay_eco_$round"
    incr stages
    incr changed
  }
  if {$changed == 0} break
}
set mean [arrival_mean $registers]
set offsets [lmap entry [dict values $leaves] { expr {[arrival_mean [lindex $entry 1]] - $mean} }]
utl::info FLW 1037 [format "%d port leaves given %d BUFx4 on the routed tree, now %+.1f to %+.1f ps from the registers' mean of %.1f ps." \
  [dict size $leaves] $stages [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
