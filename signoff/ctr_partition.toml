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

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
