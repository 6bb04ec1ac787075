# ============================================================================
# route.tcl : global and detailed routing of the channel
# ============================================================================

set from_stage        cts
set corners           {SS FF}
set scan_enable_free  1
set clock_tree_built  1
source flow/dds_channel/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A quarter of each layer is held back, as on the stock platform. The route
# then ends with no overflow and no layer over 30% in use, so that nothing
# more is held back on any layer.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $run_dir/reports/route.congestion -verbose

estimate_parasitics -global_routing
report_corner_timing global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_timing -setup -setup_margin 10
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "route: hold repair added $hold_buffers cells"
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/reports/route.congestion

estimate_parasitics -global_routing
report_corner_timing global_route_repaired

# Detailed routing starts only from a design that is close to closed, since
# the extracted wires seldom gain more than a few picoseconds.
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
if {$setup_worst < -20.0} {
  error "route: setup at SS is $setup_worst ps on global routes, too far off to route in detail"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The platform's technology LEF gives no antenna rules, so the check is kept
# only to show that nothing is judged.
check_antennas -report_file $run_dir/reports/route.antenna

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $run_dir/reports/route.drc -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Signal and clock nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set out [open $run_dir/reports/route.unrouted w]
puts $out "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $out $name
}
close $out
puts "route: [llength $unrouted] unrouted nets"

# The database and DEF are written before extraction, which drops the
# router's patches.
report_stage_design route
save_stage route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Each corner reads the SPEF for itself, as sign-off times them one by one.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $run_dir/route.spef
}
report_corner_timing route
set out [open $run_dir/reports/route.hold_buffers w]
puts $out $hold_buffers
close $out
