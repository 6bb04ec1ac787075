# ============================================================================
# dds_top_common.toml : modes, macros and ports of the released top
# ============================================================================
# Shared by the released top's configuration and the ECO's.

[[mode]]
name = "func"
sdc  = ["constraints/dds_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dds_top/shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dds_channel"
lef  = "build/dds_channel/views/dds_channel.lef"
gds  = "build/dds_channel/views/dds_channel.gds"
lib  = { slow = "build/dds_channel/views/dds_channel_SS.lib", fast = "build/dds_channel/views/dds_channel_FF.lib", typical = "build/dds_channel/views/dds_channel_TT.lib" }

# Scan pins in functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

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
