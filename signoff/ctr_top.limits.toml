kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "recovery_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "late_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_records_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_idle_latency_cycles"
max = 13

# four partition outlines, a spine of at most 12 um and the edge strips
[[goal]]
figure = "die_area_um2"
max = 131200
