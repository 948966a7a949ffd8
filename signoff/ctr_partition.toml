include = "signoff/ctr_partition.limits.toml"
design = "designs/ctr_partition.json"

[files]
synth = "build/ctr_partition/results/asap7/ctr_partition/base/1_2_yosys.v"
odb = "build/ctr_partition/results/asap7/ctr_partition/base/6_final.odb"
gds = "build/ctr_partition/results/asap7/ctr_partition/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ctr_partition/ctr_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_partition/ctr_partition.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan's partition port list carries test_mode, but the partition has no reset synchronizer to bypass: its rst_n comes synchronized from the hub, so nothing inside reads it"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# the partition's own port budgets, from the plan's port budget table as rebudgeted
[[timing.port]]
name = "feed_*"
input_ns = [0.01, 0.65]

[[timing.port]]
name = "win_*"
input_ns = [0.025, 0.485]
output_ns = [0.005, 0.675]

[[timing.port]]
name = "rcv_*"
input_ns = [0.025, 0.485]
output_ns = [0.02, 0.5]

[[timing.port]]
name = "lat_*"
input_ns = [0.025, 0.48]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "time_*"
input_ns = [0.025, 0.48]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.025, 0.59]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.02, 0.63]

[[timing.port]]
name = "event_*"
output_ns = [0.015, 0.53]

[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.015, 0.53]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 7.53]
output_ns = [0.005, 7.43]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.01, 0.5]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.01, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
