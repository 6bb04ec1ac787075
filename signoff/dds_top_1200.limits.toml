kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5

# 1.2 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Shares of the core period that 590 ps and 410 ps are at 1.1 GHz
[[timing.port]]
name = "hop_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "mix*"
modes = ["func"]
output_pct = [0.0, 45.1]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_pairs_per_lane_cycle"
min = 1.0

[[goal]]
figure = "channel_gsps"
value = "bench_pairs_per_cycle / period_core_clk_ns"
min = 9.6

[[goal]]
figure = "bench_hop_latency_cycles"
max = 19

# Outline of release 1.1: about 848 x 210 um
[[goal]]
figure = "die_area_um2"
max = 179000
