# ============================================================================
# place.tcl : scan, placement and spare groups of the grade's channel
# ============================================================================

set from_stage floorplan
source flow/dds_channel/setup.tcl
source flow/lib/spares.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density leaves 8 points over the cells' share of the rows.
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [format %.2f [expr {min(0.95, $cell_area / $row_area + 0.08)}]]
puts "place: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, density $density"

global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains 16
scan_stitch $chains

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Three groups under each lane's SRAM column, at the lower, middle and upper
# sixths of the rows below the SRAMs, one in each pin strip between two
# columns, one beside the accumulator and one beside the lane phase
# generator. Logic left more than 25 um from every group centre gets a group
# of its own. The groups join after the chains are stitched, so no spare
# flop is in a chain, and they are legalized with the rest.
set clock_net [[$block findBTerm core_clk] getNet]
set dbu [$block getDbUnitsPerMicron]
set columns {}
set sram_bottom ""
set sram_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  regexp {^g_lane\\\[(\d+)\\\]} [$inst getName] -> lane
  set box [$inst getBBox]
  dict set columns $lane [list [$box xMin] [$box xMax]]
  if {$sram_bottom eq "" || [$box yMin] < $sram_bottom} { set sram_bottom [$box yMin] }
  if {$sram_top eq "" || [$box yMax] > $sram_top} { set sram_top [$box yMax] }
}
set core [$block getCoreArea]
set below [expr {double($sram_bottom - [$core yMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [dict get $columns $lane] x0 x1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  foreach sixth {1 3 5} row {low middle high} {
    spare_group lane${lane}_$row $x [expr {$bottom + $below * $sixth / 6.0}] $clock_net
  }
}
set strip_y [expr {($sram_bottom + $sram_top) / 2.0 / $dbu}]
for {set lane 0} {$lane < 7} {incr lane} {
  set gap_x0 [lindex [dict get $columns $lane] 1]
  set gap_x1 [lindex [dict get $columns [expr {$lane + 1}]] 0]
  if {$gap_x1 - $gap_x0 < 10 * $dbu} { continue }
  spare_group strip_lanes${lane}[expr {$lane + 1}] [expr {($gap_x0 + $gap_x1) / 2.0 / $dbu}] $strip_y $clock_net
}
spare_group accumulator {*}[lindex [spare_part_centres [spare_points u_accumulator.*] 1] 0] $clock_net
spare_group lane_phase {*}[lindex [spare_part_centres [spare_points u_lane_phase.*] 1] 0] $clock_net
set cover_groups [spare_cover 25.0 $clock_net]
puts "place: [llength $spare_groups] spare groups, $cover_groups of them for uncovered logic"
set spare_gates [spare_protect]
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in the functional mode; -case_ports still
# gives it a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement -verbose

set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "place: scan_en port drives $enable_loads pins"

scan_write_chains $run_dir/scan_chains.json $chains

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing place
report_stage_design place
spare_write_report $run_dir/reports/place.spares
check_routability -report_file $run_dir/reports/place.congestion

save_stage place
