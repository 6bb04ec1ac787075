# ============================================================================
# fill.tcl : decoupling cells and filler of the grade's channel
# ============================================================================

set from_stage route
source flow/dds_channel/setup.tcl
source flow/lib/spares.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The route stage fills every row with plain filler. Here its filler makes
# way, and the free sites take decoupling cells ahead of filler.
remove_fillers
decap_fill
check_placement -verbose
decap_report $run_dir/reports/fill.decap

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
drt::check_drc -output_file $run_dir/reports/fill.drc
set drc 0
if {[file exists $run_dir/reports/fill.drc]} {
  set in [open $run_dir/reports/fill.drc]
  set drc [regexp -all -line {^violation type} [read $in]]
  close $in
}
puts "fill: $drc router violations with the decoupling cells in"

spare_load_groups
spare_write_report $run_dir/reports/fill.spares
report_stage_design fill
save_stage fill
