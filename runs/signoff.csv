name,figure,value
ctr_partition,bench_idle_latency_cycles,10
ctr_partition,bench_records_per_kilocycle,1000
ctr_partition,cell_area_um2,11010.6
ctr_partition,core_area_um2,31848.6
ctr_partition,die_area_um2,32248.6
ctr_partition,excepted_endpoints,0
ctr_partition,exceptions,1
ctr_partition,hold_slack_ns,-0.001165
ctr_partition,period_ns,1
ctr_partition,power_mw,41.438
ctr_partition,setup_slack_ns,-0.063043
ctr_partition,synth_cells,61587
ctr_partition,timed_endpoints,48668
ctr_partition,wire_length_um,655639
