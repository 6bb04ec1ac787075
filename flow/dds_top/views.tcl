# ============================================================================
# views.tcl : abstract and timing view of the top at one corner
# ============================================================================

# Each corner gets a session of its own, as the partition's do, because with
# several corners loaded every view takes the slow clock-to-output. The SDC
# is view.sdc, with scan_en free and no drivers.
source flow/lib/stage.tcl

set stage_start [clock milliseconds]

set corner      $::env(VIEW_CORNER)
set platform    [flow_setting PLATFORM_DIR build/platform/asap7]
set run_dir     [flow_setting RUN_DIR build/dds_top]
set view_dir    [flow_setting VIEW_DIR $run_dir/views]
set sdc         [flow_setting SDC constraints/dds_top/view.sdc]
set channel_lib [flow_setting CHANNEL_LIB build/dds_channel/views/dds_channel_$corner.lib]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
# The profile SRAM has only a typical view, which serves every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $channel_lib

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $run_dir/route.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/dds_top_$corner.spef
read_spef $view_dir/dds_top_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read once the wires are extracted, so that the port budgets count from
# the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 3 -digits 1 \
  > $view_dir/dds_top_$corner.timing
report_checks -from [all_inputs] -path_delay min_max -format end -group_path_count 3 -digits 1 \
  >> $view_dir/dds_top_$corner.timing
report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 3 -digits 1 \
  >> $view_dir/dds_top_$corner.timing
report_clock_latency -digits 1 >> $view_dir/dds_top_$corner.timing

# Mean register arrival of each clock, from which the port budgets count
set out [open $view_dir/dds_top_$corner.timing a]
foreach clock {core_clk fabric_clk} {
  puts $out [format "mean arrival of %-10s  %6.1f ps" $clock [mean_clock_arrival $clock]]
}
close $out

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name dds_top_$corner -cell_name dds_top $view_dir/dds_top_$corner.lib

# The abstract blocks every layer that the top uses, the supply grid on M8
# and M9 included.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dds_top.lef
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "views: %s written to %s after %.1f s (setup %.1f ps, hold %.1f ps)" \
  $corner $view_dir $seconds $setup $hold]
