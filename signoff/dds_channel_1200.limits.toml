kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5

# 1.2 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_pairs_per_lane_cycle"
min = 1.0

[[goal]]
figure = "channel_gsps"
value = "bench_pairs_per_cycle / period_core_clk_ns"
min = 9.6

# Outline of release 1.1: 202.392 x 113.400 um
[[goal]]
figure = "die_area_um2"
max = 23000
