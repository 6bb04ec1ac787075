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
# Libraries
# ----------------------------------------------------------------------------
# SS (0.63 V, 100 C) alone up to placement. A stage that sets corners, such as
# {SS FF}, gets one timing corner for each, and the SRAM's single typical view
# serves in all of them.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_arg $lib_dir/asap7sc7p5t_$lib
    }
  }
  read_liberty {*}$corner_arg $lib_dir/fakeram7_128x64.lib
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
  read_lef $platform/lef/fakeram7_128x64.lef
  read_verilog $netlist
  link_design dds_channel
}

# Stages from the tree on set scan_enable_free. scan_en then leaves its case
# analysis, so that hold repair also sees the shift paths into the SI pins;
# the enable's own paths are timed by the shift mode at sign-off (10 ns).
proc read_stage_sdc {} {
  read_sdc $::sdc
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}
read_stage_sdc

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

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------
# Worst and total slack of each side at each corner, and the worst paths.
proc report_corner_timing {stage} {
  set file $::run_dir/reports/$stage.timing
  set summary [open $::run_dir/reports/$stage.corners w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set line [format "%-3s %-6s worst %8.1f ps   tns %10.1f ps" $corner $check $worst $total]
      puts $summary $line
      puts "timing of stage $stage: $line"
    }
  }
  close $summary

  file delete $file
  foreach corner $::corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock \
      -digits 1 >> $file
    report_clock_skew -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
    report_clock_latency -scenes $corner -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
