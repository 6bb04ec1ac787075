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

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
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

[[timing.port]]
name = "hop_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "mix*"
modes = ["func"]
output_ns = [0.0, 0.410]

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
min = 8.8

[[goal]]
figure = "bench_hop_latency_cycles"
max = 19

# Outline fixed at RTL freeze: about 850 x 210 um (4:1) around four partitions and the spine
[[goal]]
figure = "die_area_um2"
max = 179000
