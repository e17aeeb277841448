# Benitoite-EDT, 150 MHz speed grade: the same block and function as the
# 125 MHz part (benitoite_edt), timed at a 6.667 ns core clock. Port budgets
# stay the neighbours' absolute delays; the outline stays that of the 125 MHz
# part, so that the grade drops into the same place.
kind = "block"
kit = "ihp-sg13g2"
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.25]

# the control clock is the core clock divided by two
[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.5]
optional = true

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# the outline of the 125 MHz part: 4886.24 x 1222.04 um (5.97 mm2)
[[goal]]
figure = "die_area_um2"
max = 6000000

[[goal]]
figure = "bench_lane_throughput"
min = 0.2

[[goal]]
figure = "bench_max_planner_latency"
max = 8
