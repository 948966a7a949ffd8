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

# feeds
set_input_delay {*}$outside -max 670 [get_ports {feed_a_* feed_b_*}]
set_input_delay {*}$outside -min 10 [get_ports {feed_a_* feed_b_*}]

# hub registers to partition
set from_hub [get_ports {rst_n win_credit rcv_valid rcv_last rcv_venue* rcv_data* lat_credit \
  time_valid time_now* ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -max 520 $from_hub
set_input_delay {*}$outside -min 25 $from_hub

# partition to hub registers
set to_hub [get_ports {win_valid win_kind* win_venue* win_record* rcv_credit lat_valid \
  lat_venue* lat_data* ring_out_valid ring_out_data* event_*}]
set_output_delay {*}$outside -max 490 $to_hub
set_output_delay {*}$outside -min 0 $to_hub

# scan
# Scan ports cross the top unregistered between its pins and the partition, so each side gets
# half the period.
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {scan_in* scan_enable test_mode}]
set_input_delay {*}$outside -min 10 [get_ports {scan_in* scan_enable test_mode}]
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# While the flow leaves it free, scan_enable changes only between tester patterns, with the shift
# clock, so its own transitions get the shift period of 10 cycles, as at the top. Sign-off holds
# it by case analysis and never sees these paths. test_mode is read by nothing in the partition.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 10 -setup -from [get_ports scan_enable]
  set_multicycle_path 9 -hold -from [get_ports scan_enable]
}
