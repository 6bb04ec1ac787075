# ============================================================================
# setup.tcl : libraries, design and constraints of the top
# ============================================================================

source flow/lib/stage.tcl

set stage_start [clock milliseconds]
set_thread_count [flow_setting THREADS 8]

set platform    [flow_setting PLATFORM_DIR build/platform/asap7]
set run_dir     [flow_setting RUN_DIR build/dds_top]
set netlist     [flow_setting NETLIST build/dds_top/synth/dds_top.v]
set sdc         [flow_setting SDC constraints/dds_top/func.sdc]
set channel_lef [flow_setting CHANNEL_LEF build/dds_channel/views/dds_channel.lef]
set channel_lib [flow_setting CHANNEL_LIB build/dds_channel/views/dds_channel_SS.lib]
file mkdir $run_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Up to placement only SS (0.63 V, 100 C) is read. Stages from the clock tree
# on set corners to {ss ff}, so that hold is repaired at FF (0.77 V, 0 C).
if {![info exists corners]} { set corners ss }
set channel_libs [dict create ss $channel_lib ff [flow_setting CHANNEL_LIB_FF $channel_lib]]
set lib_dir $platform/lib/NLDM
if {[llength $corners] > 1} { define_corners {*}$corners }

foreach corner $corners {
  set tag [string toupper $corner]
  set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                   SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$where $lib_dir/asap7sc7p5t_$lib
    }
  }
  # The profile SRAM has only a typical view, which serves every corner.
  read_liberty {*}$where $lib_dir/fakeram_256x128.lib
  set view [dict get $channel_libs $corner]
  if {$view ne "" && [file exists $view]} {
    read_liberty {*}$where $view
  } else {
    puts "setup: no $tag timing view of dds_channel, paths at the partitions are not timed"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists from_stage]} {
  read_db $run_dir/$from_stage.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $channel_lef
  read_verilog $netlist
  link_design dds_top
}

# Settings of the layout tool's own, from tools/
set hooks [flow_setting PNR_HOOKS ""]
if {$hooks ne ""} { source $hooks }

# The port budgets count from the tree's mean arrival once it is built.
if {[info exists from_stage] && $from_stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) is far above M5's; the trees
# are routed on M5 to M7, so they are estimated with M5.
set_wire_rc -clock -layer M5
# The platform gives M8 and M9 no resistance, which stops any analysis of
# the grid: take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Layers need the tracks of a floorplan, so the first stage sets them later.
set signal_layers M2-M7
set clock_layers  M4-M7
if {[info exists from_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# No SLVT view is loaded. Flops with a plain Q output or an asynchronous
# set/clear have no scan twin, so repair never picks them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
