# ============================================================================
# dds_channel.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/dds_channel.limits.toml"
design  = "designs/dds_channel.json"

[files]
synth = "build/dds_channel/synth/dds_channel.v"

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
