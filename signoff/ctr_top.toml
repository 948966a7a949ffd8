include = "signoff/ctr_top.limits.toml"
design = "designs/ctr_top.json"
# four routed partitions in the GDS: every tool gets three times its time-out
patience = 3

[vars]
results = "build/ctr_top/results/asap7/ctr_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "ctr_partition"
lef = "build/ctr_partition/views/ctr_partition.lef"
gds = "build/ctr_partition/results/asap7/ctr_partition/base/6_final.gds"
lib = { slow = "build/ctr_partition/views/ctr_partition_slow.lib", fast = "build/ctr_partition/views/ctr_partition_fast.lib", typical = "build/ctr_partition/views/ctr_partition_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches inserted by the scan stitch where a top chain passes between the clk and the ring_clk flops; each is open while its clock is low, so the next flop samples data held for half a cycle"

[[mode]]
name = "func"
sdc = ["constraints/ctr_top/ctr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_top/ctr_top.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.u_core_ring_reset_sync.stage1", "u_hub.u_core_ring_reset_sync.stage2"]
reason = "rst_n also clears the ring master's copy of the core reset on ring_clk at once, and that copy is released through its own two-flop reset synchronizer on ring_clk; its test bypass is tied off, so rst_n reaches nothing else on ring_clk in any mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the hub's reset synchronizers"

# port budgets the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "recovery_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "late_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_ring_master.request", "u_hub.u_ring_launch.acknowledge", "u_hub.u_ring_launch.core_in_reset"]
reason = "four-phase ring handshake between ring_clk and clk, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_ring_master.request_data", "u_hub.u_ring_launch.response_data"]
reason = "request and response words are held stable while the handshake level that qualifies them is raised"
