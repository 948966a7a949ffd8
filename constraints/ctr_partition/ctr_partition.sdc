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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so its derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
# The flow leaves scan_enable and test_mode free, so that shift paths are timed and get hold
# repair with the functional ones. Sign-off holds both low in func and high in shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_enable test_mode}]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port budgets
# Each group's budget comes from flat timing of both levels by the rebudget rule (the plan,
# Partition port budgets). Where no minimum closes, it stays at its initial value.

# feeds
set_input_delay {*}$outside -max 650 [get_ports {feed_a_* feed_b_*}]
set_input_delay {*}$outside -min 10 [get_ports {feed_a_* feed_b_*}]

# winner
set_input_delay {*}$outside -max 485 [get_ports win_credit]
set_input_delay {*}$outside -min 25 [get_ports win_credit]
set_output_delay {*}$outside -max 675 [get_ports {win_valid win_kind* win_venue* win_record*}]
set_output_delay {*}$outside -min 5 [get_ports {win_valid win_kind* win_venue* win_record*}]

# recovery stream
set_input_delay {*}$outside -max 485 [get_ports {rcv_valid rcv_last rcv_venue* rcv_data*}]
set_input_delay {*}$outside -min 25 [get_ports {rcv_valid rcv_last rcv_venue* rcv_data*}]
set_output_delay {*}$outside -max 500 [get_ports rcv_credit]
set_output_delay {*}$outside -min 20 [get_ports rcv_credit]

# late stream
set_input_delay {*}$outside -max 480 [get_ports lat_credit]
set_input_delay {*}$outside -min 25 [get_ports lat_credit]
set_output_delay {*}$outside -max 470 [get_ports {lat_valid lat_venue* lat_data*}]
set_output_delay {*}$outside -min 0 [get_ports {lat_valid lat_venue* lat_data*}]

# time base
set_input_delay {*}$outside -max 480 [get_ports {time_valid time_now*}]
set_input_delay {*}$outside -min 25 [get_ports {time_valid time_now*}]

# register ring
set_input_delay {*}$outside -max 590 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 25 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 630 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 20 [get_ports {ring_out_valid ring_out_data*}]

# events
set_output_delay {*}$outside -max 530 [get_ports event_*]
set_output_delay {*}$outside -min 15 [get_ports event_*]

# reset
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# scan
# Scan ports cross the top unregistered between its pins and the partition. test_mode has no
# flat path and keeps half the period.
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 640 [get_ports {scan_in* scan_enable}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_enable}]
  set_output_delay {*}$outside -max 530 [get_ports scan_out*]
  set_output_delay {*}$outside -min 15 [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max 7530 [get_ports {scan_in* scan_enable}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_enable}]
  set_output_delay {*}$outside -max 7430 [get_ports scan_out*]
  set_output_delay {*}$outside -min 5 [get_ports scan_out*]
}
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports test_mode]
set_input_delay {*}$outside -min 10 [get_ports test_mode]

# While the flow leaves it free, scan_enable changes only between tester patterns, with the shift
# clock, so its own transitions get the shift period of 10 cycles, as at the top. Sign-off holds
# it by case analysis and never sees these paths. test_mode is read by nothing in the partition.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 10 -setup -from [get_ports scan_enable]
  set_multicycle_path 9 -hold -from [get_ports scan_enable]
}
