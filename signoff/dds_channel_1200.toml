# ============================================================================
# dds_channel_1200.toml : sign-off configuration of the 1.2 GHz partition
# ============================================================================
include = "signoff/dds_channel_1200.limits.toml"
design  = "designs/dds_channel_1200.json"

[files]
synth = "build/dds_channel_1200/synth/dds_channel_1200.v"
def   = "build/dds_channel_1200/fill.def"
gds   = "build/dds_channel_1200/final.gds"

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the placement stage swaps every flop for its scan twin and stitches 16 chains by location; scan_en is 0 in the functional mode"

[[mode]]
name = "func"
sdc  = ["constraints/dds_channel_1200/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dds_channel_1200/shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Partition ports meet top registers and the profile SRAMs. The outside
# delays do not scale with the clock, so the budgets stay those of release
# 1.1 (the specification, section 10).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Shift mode, 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
