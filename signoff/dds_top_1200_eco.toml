# ============================================================================
# dds_top_1200_eco.toml : sign-off configuration of ECO 2 on the grade's top
# ============================================================================
include = ["signoff/dds_top_1200.limits.toml", "signoff/dds_top_structure.toml"]
design  = "designs/dds_top_1200_eco.json"

[files]
synth = "build/dds_top_1200_eco/synth/dds_top_1200_eco.v"
def   = "build/dds_top_1200_eco/route.def"
gds   = "build/dds_top_1200_eco/final.gds"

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
# The grade top's offsets, unchanged by the ECO. The spare group beside the
# hop pins hangs its two flops from the same net.
[[timing.offset]]
name   = ["u_hop.strobe_pin*", "u_hop.profile_pin*", "u_hop.phase_reset_pin*", "spare_15_flop*"]
reason = "the hop input registers hang from a tree net that clocks them ahead of the mean at SS, 65.2 ps ahead of the top registers' mean on the extracted wires of the ECO's database (the ECO stage's hop lead report), so that the hold window of the hop pins is met with at most two small buffers and the 541.7 ps input budget keeps setup room. The ECO changes no clock net"

# ----------------------------------------------------------------------------
# Frozen release
# ----------------------------------------------------------------------------
# A metal-only change: every base layer, cell and placement of the grade
# top's tape-out database stays, and no wire or via on M6 and above moves.
[frozen]
start  = "build/dds_top_1200/trim.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "ECO 2 builds the overrun clear from spare cells of the grade top's tape-out database by rewiring on M1 to M5 and their vias, so the base layers and the masks from V5 up stay as released (V5 lands on M6)"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Four new nets, four released nets that gain a pin (the run word's load
# enable, captured address bit 4, the overrun flag and the chain link), the
# scan enable net, the two tie nets of the spare group and the AO32's
# overrun input, 11 in the stage's run. The rest of the bound is for
# neighbours that the router may move to clear a violation of its own.
[[goal]]
figure = "nets_rerouted"
max    = 20

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each must fail the overrun clear checks, which ride on the hop_while_stopped
# run: a clear that wins over an overrun in its own cycle, a clear on every
# CTRL write, a clear decoded without the command type, and no clear. Each
# patch edits the ECO's RTL patch, so the patched copy is rebuilt.
[[fault]]
patch = "tests/cases/faults/overrun_clear_over_new.patch"
build = "make eco2-sources"
fails = "bench:run/test=hop_while_stopped,overrun_clear"

[[fault]]
patch = "tests/cases/faults/overrun_clear_any_ctrl.patch"
build = "make eco2-sources"
fails = "bench:run/test=hop_while_stopped,overrun_clear"

[[fault]]
patch = "tests/cases/faults/overrun_clear_no_type.patch"
build = "make eco2-sources"
fails = "bench:run/test=hop_while_stopped,overrun_clear"

[[fault]]
patch = "tests/cases/faults/overrun_clear_missing.patch"
build = "make eco2-sources"
fails = "bench:run/test=hop_while_stopped,overrun_clear"

# The fabric reset formed from the pin and the synchronizer alone drops the
# command taken at the first edge after a release when the pin falls again
# before the next edge, and the fabric release rounds must fail on it. The
# patch acts on rtl/, so the patched copy is rebuilt.
[[fault]]
patch = "tests/cases/faults/release_fall_unmended.patch"
build = "make eco2-sources"
fails = "bench:run/test=fabric_reset_alone,release_fall,release_clear,verilator+rand+reset+2,verilator+seed+3"
