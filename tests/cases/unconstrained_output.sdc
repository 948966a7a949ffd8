# deliberate fault: the event pulses lose their output budget
source $::env(PROJECT_HOME)/constraints/ctr_partition/ctr_partition.sdc
unset_output_delay -clock clk [get_ports event_*]
