set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock clk
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# test controls
# The flow leaves scan_enable and test_mode free, so that shift paths are timed and get hold
# repair with the functional ones. Sign-off holds both low in func and high in shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_enable test_mode}]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# feeds
set_input_delay {*}$outside -max 400 [get_ports {feed_a_* feed_b_*}]
set_input_delay {*}$outside -min 0 [get_ports {feed_a_* feed_b_*}]

# recovery
set_input_delay {*}$outside -max 500 [get_ports {recovery_valid recovery_last recovery_venue* recovery_data*}]
set_input_delay {*}$outside -min 0 [get_ports {recovery_valid recovery_last recovery_venue* recovery_data*}]
set_output_delay {*}$outside -max 500 [get_ports recovery_ready]
set_output_delay {*}$outside -min 0 [get_ports recovery_ready]

# record and late streams
set_output_delay {*}$outside -max 550 [get_ports {out_valid out_gap out_venue* out_record*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_gap out_venue* out_record*}]
set_input_delay {*}$outside -max 550 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 550 [get_ports {late_valid late_last late_venue* late_data*}]
set_output_delay {*}$outside -min 0 [get_ports {late_valid late_last late_venue* late_data*}]
set_input_delay {*}$outside -max 550 [get_ports late_ready]
set_input_delay {*}$outside -min 0 [get_ports late_ready]

# register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan
# In func mode the chains carry no data, and the partition's own scan ports keep half the period,
# so the top's scan budgets shrink to 200 ps to leave the partition pin to die port flight its
# 210 ps at the slow corner.
set scan_delay [expr {$mode eq "shift" ? 0.5 * $clk_period : 200}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in* scan_enable}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_enable}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# While the flow leaves them free, scan_enable and test_mode still change only between tester
# patterns, with the shift clock, so their own transitions get the shift period of 10 cycles.
# Toward ring_clk registers the ring crossing's bound below would take precedence, and with the
# input delay counted from the late clk tree it asked the flow for 360 ps that no mode needs, so
# there the controls keep the shift period as a bound of their own.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 10 -setup -from [get_ports {scan_enable test_mode}]
  set_multicycle_path 9 -hold -from [get_ports {scan_enable test_mode}]
  set_max_delay 10000 -from [get_ports {scan_enable test_mode}] -to [get_clocks ring_clk]
}

# resets
# In test mode both resets bypass their synchronizers and act as inputs of their own clock.
set reset_delay [expr {0.5 * $clk_period}]
set ring_reset_delay 5000
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max $ring_reset_delay [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# reset assertion
# A reset clears its synchronizer at any time and the release is resampled there, so the
# recovery and removal checks at those flops give way to a bound of 1 ns past the input delay,
# and no hold.
set reset_pins [get_pins -of_objects [get_cells -hierarchical *reset_sync*] -filter "direction == input && is_clock == 0"]
set_max_delay -ignore_clock_latency [expr {$reset_delay + 1000}] -from [get_ports rst_n] -to $reset_pins
set_max_delay -ignore_clock_latency [expr {$ring_reset_delay + 1000}] -from [get_ports ring_rst_n] -to $reset_pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_pins

# In func mode rst_n reaches nothing but its synchronizers on clk and on ring_clk, since test_mode
# is low there. Beyond the bypass of the one on clk it runs only in test mode, at the shift period. Timed in one
# functional cycle after its 500 ps input budget, the bypass failed by up to 188 ps at the hub's
# outputs and clock gates. Sign-off times both modes without this, and the bounds above take
# precedence over it.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 10 -setup -from [get_ports rst_n]
  set_multicycle_path 9 -hold -from [get_ports rst_n]
}

# ring crossing
# The ring master's request and acknowledge pass through two-flop synchronizers, and the
# request and response packets stay stable until the far side has seen the synchronized
# handshake. Every path between clk and ring_clk is bounded by one clk period of wire and
# logic, and has no hold check since the clocks are asynchronous.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
