# ============================================================================
# dds_channel.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/dds_channel.limits.toml"
design  = "designs/dds_channel.json"

[files]
synth = "build/dds_channel/synth/dds_channel.v"
def   = "build/dds_channel/route.def"
gds   = "build/dds_channel/final.gds"

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the placement stage swaps every flop for its scan twin and stitches 16 chains by location; scan_en is 0 in the functional mode"

[[mode]]
name = "func"
sdc  = ["constraints/dds_channel/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dds_channel/shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Partition ports meet top registers and the profile SRAMs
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
