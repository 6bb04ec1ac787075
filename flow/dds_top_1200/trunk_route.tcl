# ============================================================================
# trunk_route.tcl : routing, balance and routed repair of the trunk
# ============================================================================

set from_stage cts
set corners {ss ff}
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl
source flow/dds_top_1200/balance.tcl

set block [ord::get_db_block]
set views [dict create ss $channel_lib ff [dict get $channel_libs ff]]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals on M2 to M7 (M1 only inside the cells), clocks on M4 to M7. M8 and
# M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# No -allow_congestion: a route that ends with overflow stops the stage.
global_route -congestion_report_file $run_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack global_route

# Repair on the global routes, then legalize and route the touched nets
# again. Hold waits for the extracted wires, since these estimates read the
# register tree slower than the trunk.
set before_repair [instance_count]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/reports/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_slack global_route_repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this is expected to
# find nothing.
set antennas [check_antennas -report_file $run_dir/reports/route_antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $run_dir/reports/route_drc_first.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Partition balance
# ----------------------------------------------------------------------------
# The partitions' registers should meet the top's on the mean. On extracted
# wires a delay buffer goes in ahead of the register tree or the trunk
# while they lie more than 8 ps apart at SS, and the touched nets are
# routed again.
set rules $platform/rcx_patterns.rules
extract_for_timing $rules $run_dir/route.spef
report_corner_slack detailed_route
report_stage_tree detailed_route $views
write_balance $run_dir/reports/detailed_route.balance [partition_offsets $views] 0

set balance_limit 8.0
set balance_steps 0
set offset [partition_offset $views]
while {abs($offset) > $balance_limit && $balance_steps < 4} {
  global_route -start_incremental
  balance_step $offset
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $run_dir/reports/route_drc_balance.rpt -verbose 1
  extract_for_timing $rules $run_dir/route.spef
  incr balance_steps
  set offset [partition_offset $views]
  puts [format "route: balance step %d, partitions %.1f ps after the top's registers" $balance_steps $offset]
}
write_balance $run_dir/reports/route.balance [partition_offsets $views] $balance_steps

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired here, with scan_en free so that the shift paths from QN
# to SI get their buffers too. The 8 ps margin is for the port paths:
# sign-off times one corner a session and picks each corner's own reference
# register, this session one for both. Each round routes and extracts
# again.
report_stage_slack extracted
set before_hold [instance_count]
unset_case_analysis [get_ports scan_en]
repair_routed_timing -hold_margin 8 -setup_margin 3 -extract_args [list -ext_model_file $rules]
set_case_analysis 0 [get_ports scan_en]
set hold_cells [expr {[instance_count] - $before_hold}]
set after_repair [instance_count]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled, as the sign-off deck asks. Each gap takes fill of
# the threshold of its neighbours, so both flavours are given. The one-site
# filler is dont-use for repair but is needed here.
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final checks of the wiring, fill included
drt::check_drc -output_file $run_dir/reports/route_drc.rpt
set antennas_routed [check_antennas -report_file $run_dir/reports/route_antenna.rpt]

# Signal and clock nets with two pins or more and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set out [open $run_dir/reports/route.unrouted w]
puts $out "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 99] { puts $out $name }
close $out

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage route

# ----------------------------------------------------------------------------
# Routed timing at SS and FF
# ----------------------------------------------------------------------------
extract_for_timing $rules $run_dir/route.spef
report_stage_slack route
report_corner_slack route
report_stage_tree route $views
report_stage_timing route
report_stage_design route
report_clock_skew -digits 1 > $run_dir/reports/route.skew
report_clock_skew -hold -digits 1 >> $run_dir/reports/route.skew
report_wire_length -summary > $run_dir/reports/route.wires

set drc 0
if {[file exists $run_dir/reports/route_drc.rpt]} {
  set in [open $run_dir/reports/route_drc.rpt]
  set drc [regexp -all -line {^violation type} [read $in]]
  close $in
}
set out [open $run_dir/reports/route.summary w]
puts $out [format "repair_cells      %d" [expr {$after_repair - $before_repair}]]
puts $out [format "hold_cells        %d" $hold_cells]
puts $out [format "router_drc        %d" $drc]
puts $out [format "unrouted_nets     %d" [llength $unrouted]]
puts $out [format "antenna_global    %d" $antennas]
puts $out [format "antenna_routed    %d" $antennas_routed]
close $out
