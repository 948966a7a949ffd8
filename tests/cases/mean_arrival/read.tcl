source $::env(FLOW_LIB)/block_clock.tcl
puts [block_mean_arrival $::env(CLOCK_FILE) clk]
