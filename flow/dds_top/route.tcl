# ============================================================================
# route.tcl : global and detailed routing and fill of the top
# ============================================================================

set from_stage cts
set corners {ss ff}
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl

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

# Repair on the global routes, then legalize and route the touched nets again
# Hold is repaired to a margin just under 0, which leaves out the repair's
# padding for coupling. Sign-off asks for none, and the padding took 1,300
# buffers at a margin of 3 ps. The tree stage's 10 ps margin covers the
# ports' reference registers, which sign-off picks for each corner alone.
set before_repair [instance_count]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
set before_hold [instance_count]
repair_timing -hold -hold_margin -0.1
set hold_cells [expr {[instance_count] - $before_hold}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/reports/route_congestion_repair.rpt
set after_repair [instance_count]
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
# Each partition's registers should meet the top's on the mean. Routed, the
# trunks to the partition pins read slower than the tree builder's
# estimates, so a partition can come out late as well as early. One that
# is over 8 ps late loses the buffer that drives its pin alone, where that
# brings it nearer, and one over 8 ps early gets a buffer in front of its
# pin. Both are judged at SS on extracted wires, and the touched nets are
# routed again.
set rules $platform/rcx_patterns.rules
extract_for_timing $rules $run_dir/route.spef
report_corner_slack detailed_route
report_stage_tree detailed_route $views
set balance_limit 8.0
set offsets [partition_offsets $views]
write_balance $run_dir/reports/detailed_route.balance $offsets 0

# Buffer that drives only this pin, and its delay at SS
proc own_driver {pin} {
  set net [$pin getNet]
  if {[llength [$net getITerms]] != 2} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} { return {} }
      set in [get_pins [$driver getName]/A]
      set out [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      set delay [expr {[mean_of [clock_arrival $out core_clk ss]] - [mean_of [clock_arrival $in core_clk ss]]}]
      return [list $driver $delay]
    }
  }
  return {}
}

set balance_changes {}
dict for {partition by_corner} $offsets {
  set offset [dict get $by_corner ss]
  set pin [$block findITerm $partition/core_clk]
  if {$offset > $balance_limit} {
    set own [own_driver $pin]
    if {[llength $own] && abs($offset - [lindex $own 1]) < $offset} {
      lappend balance_changes [list $partition remove [lindex $own 0]]
    }
  } elseif {$offset < -$balance_limit} {
    lappend balance_changes [list $partition insert $pin]
  }
}
if {[llength $balance_changes]} {
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  foreach change $balance_changes {
    lassign $change partition action object
    if {$action eq "remove"} {
      set name [$object getName]
      puts "route: $partition is late, its clock driver $name goes"
      remove_buffers [get_cells $name]
    } else {
      puts "route: $partition is early, a buffer goes in front of its clock pin"
      lassign [[$object getBBox] ll] x y
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $partition/core_clk] \
                    -buffer_name ${partition}_clock_balance \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]]]
      set_dont_touch $buffer
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $run_dir/reports/route_drc_balance.rpt -verbose 1
  extract_for_timing $rules $run_dir/route.spef
  set offsets [partition_offsets $views]
}
write_balance $run_dir/reports/route.balance $offsets [llength $balance_changes]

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
