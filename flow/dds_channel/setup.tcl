# ============================================================================
# setup.tcl : libraries, design and constraints of the channel
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/scan.tcl

set stage_start [clock milliseconds]
set_thread_count 8

set platform [flow_setting PLATFORM_DIR build/platform/asap7]
set run_dir  [flow_setting RUN_DIR build/dds_channel]
set netlist  [flow_setting NETLIST $run_dir/synth/dds_channel.v]
set sdc      [flow_setting SDC constraints/dds_channel/func.sdc]
file mkdir $run_dir/reports

# ----------------------------------------------------------------------------
# Libraries at SS 0.63 V 100 C
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists from_stage]} {
  read_db $run_dir/$from_stage.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_verilog $netlist
  link_design dds_channel
}

read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) is far above M5's; the tree is
# routed on M5 and M6, so it is estimated with M5.
set_wire_rc -clock -layer M5

# The floorplan sets the layers once its tracks exist.
set signal_layers M2-M6
set clock_layers  M4-M6
if {[info exists from_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# No SLVT view is loaded. Flops with a plain Q output or an asynchronous
# set/clear have no scan twin, so repair never picks them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
