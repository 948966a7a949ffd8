# deliberate fault: a budget on a bus that the partition does not have
source $::env(PROJECT_HOME)/constraints/ctr_partition/ctr_partition.sdc
set_input_delay -clock clk -max 520 [get_ports recovery_data*]
