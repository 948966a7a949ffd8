kind = "block"
kit = "asap7"
cells = 50000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# outline at 52% utilization of the L's free area
[[goal]]
figure = "die_area_um2"
max = 30000
