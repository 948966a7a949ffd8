name,figure,value
ctr_partition,bench_idle_latency_cycles,10
ctr_partition,bench_records_per_kilocycle,1000
ctr_partition,cell_area_um2,9756.88
ctr_partition,core_area_um2,29478.4
ctr_partition,die_area_um2,29859.8
ctr_partition,excepted_endpoints,0
ctr_partition,exceptions,1
ctr_partition,hold_slack_ns,0.005373
ctr_partition,period_ns,1
ctr_partition,power_mw,37.6583
ctr_partition,setup_slack_ns,0.009118
ctr_partition,synth_cells,62219
ctr_partition,timed_endpoints,49338
ctr_partition,wire_length_um,615860
ctr_top,bench_idle_latency_cycles,10
ctr_top,bench_records_per_kilocycle,1000
ctr_top,cell_area_um2,8344.56
ctr_top,core_area_um2,129156
ctr_top,die_area_um2,129950
ctr_top,excepted_endpoints,420
ctr_top,exceptions,8
ctr_top,hold_slack_ns,0.002318
ctr_top,max_delays_ns,8.5
ctr_top,period_ns,1
ctr_top,power_mw,163.496
ctr_top,setup_slack_ns,0.022778
ctr_top,synth_cells,39798
ctr_top,timed_endpoints,43770
ctr_top,wire_length_um,593363
