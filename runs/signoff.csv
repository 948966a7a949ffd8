name,figure,value
ctr_partition,bench_idle_latency_cycles,10
ctr_partition,bench_records_per_kilocycle,1000
ctr_partition,cell_area_um2,9700.61
ctr_partition,core_area_um2,29478.4
ctr_partition,die_area_um2,29859.8
ctr_partition,excepted_endpoints,0
ctr_partition,exceptions,1
ctr_partition,hold_slack_ns,0.006505
ctr_partition,period_ns,1
ctr_partition,power_mw,37.4344
ctr_partition,setup_slack_ns,0.027075
ctr_partition,synth_cells,61417
ctr_partition,timed_endpoints,49520
ctr_partition,wire_length_um,645244
