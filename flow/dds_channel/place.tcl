# ============================================================================
# place.tcl : scan insertion and placement of the channel
# ============================================================================

set from_stage floorplan
source flow/dds_channel/setup.tcl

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
check_routability -report_file $run_dir/reports/place.congestion

save_stage place
