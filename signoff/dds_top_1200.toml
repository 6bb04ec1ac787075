# ============================================================================
# dds_top_1200.toml : sign-off configuration of the 1.2 GHz top
# ============================================================================
include = ["signoff/dds_top_1200.limits.toml", "signoff/dds_top_structure.toml"]
design  = "designs/dds_top_1200.json"

[files]
synth = "build/dds_top_1200/synth/dds_top_1200.v"
def   = "build/dds_top_1200/trim.def"
gds   = "build/dds_top_1200/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dds_top_1200/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dds_top_1200/shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The grade's partition, signed off at its own level
[[macro]]
name   = "dds_channel"
lef    = "build/dds_channel_1200/views/dds_channel.lef"
gds    = "build/dds_channel_1200/views/dds_channel.gds"
lib    = { slow = "build/dds_channel_1200/views/dds_channel_SS.lib", fast = "build/dds_channel_1200/views/dds_channel_FF.lib", typical = "build/dds_channel_1200/views/dds_channel_TT.lib" }
report = "build/signoff_channel_1200_full/report.json"

# Scan pins in functional mode. The chain of u_channel0 crosses the die to
# the east edge, so the budget is set from that route (the specification,
# section 10.3).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.14]
output_ns = [0.0, 0.14]

# Every pin in shift mode, 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Registers clocked apart
# ----------------------------------------------------------------------------
# The spare group beside the hop pins (spare_15, the last that the tree
# stage places) hangs its two flops from the same net, so that a hop input
# captured again on a spare keeps the registers' offset.
[[timing.offset]]
name   = ["u_hop.strobe_pin*", "u_hop.profile_pin*", "u_hop.phase_reset_pin*", "spare_15_flop*"]
reason = "the hop input registers hang from a tree net that clocks them ahead of the mean at SS, 65.2 ps ahead of the top registers' mean on extracted wires (the ECO stage's hop lead report, on a database whose clock nets are this level's), so that the hold window of the hop pins is met with at most two small buffers and the 541.7 ps input budget keeps about 30 ps of setup, where on the mean it kept about 10 ps behind five hold buffers (the grade's clock record)"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each must fail the re-entry run: a bus that stalls after a reset (the
# sweep's wait for its AHB train), and one lane's hop a cycle early or late
# (the hop-latency measurement). The RTL patches act on rtl/, so the ECO's
# patched copy is rebuilt.
[[fault]]
patch = "tests/cases/faults/bus_stall_after_reset.patch"
build = "make eco-sources"
fails = "bench:run/test=reset_minimum,reentry,verilator+rand+reset+2,verilator+seed+5"

[[fault]]
patch = "tests/cases/faults/lane_hop_early.patch"
build = "make eco-sources"
fails = "bench:run/test=reset_minimum,reentry,verilator+rand+reset+2,verilator+seed+5"

[[fault]]
patch = "tests/cases/faults/lane_hop_late.patch"
build = "make eco-sources"
fails = "bench:run/test=reset_minimum,reentry,verilator+rand+reset+2,verilator+seed+5"

# The fabric reset formed from the pin and the synchronizer alone drops the
# command taken at the first edge after a release when the pin falls again
# before the next edge, and the fabric release rounds must fail on it. The
# patch acts on rtl/, so the patched copy is rebuilt.
[[fault]]
patch = "tests/cases/faults/release_fall_unmended.patch"
build = "make eco-sources"
fails = "bench:run/test=fabric_reset_alone,release_fall,verilator+rand+reset+2,verilator+seed+3"
