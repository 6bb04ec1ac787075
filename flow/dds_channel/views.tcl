# ============================================================================
# views.tcl : abstract and timing view of one corner
# ============================================================================

# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The SDC is view.sdc, with scan_en free and no drivers.
set from_stage        route
set corners           [list $::env(VIEW_CORNER)]
set clock_tree_built  1
source flow/dds_channel/setup.tcl

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$run_dir/views"}]
file mkdir $view_dir
set corner [lindex $corners 0]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/dds_channel_$corner.spef
read_spef $view_dir/dds_channel_$corner.spef

report_checks -path_delay min_max -format end -group_path_count 3 -digits 1 \
  > $view_dir/dds_channel_$corner.timing
report_clock_latency -digits 1 >> $view_dir/dds_channel_$corner.timing

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name dds_channel_$corner -cell_name dds_channel \
  $view_dir/dds_channel_$corner.lib

# The abstract blocks every layer that the partition uses, so that the top
# routes over it on M7 and above only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dds_channel.lef
}
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "views: %s written to %s after %.1f s" $corner $view_dir $seconds]
