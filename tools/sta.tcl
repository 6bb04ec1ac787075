# ============================================================================
# sta.tcl : timing of a synthesized netlist in one mode
# ============================================================================

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach key {STA_TOP STA_NETLIST STA_LIBS STA_SDC STA_OUT} {
    if {![info exists ::env($key)] || $::env($key) eq ""} { error "sta.tcl: $key is not set" }
}
set out $::env(STA_OUT)
foreach lib $::env(STA_LIBS) { read_liberty $lib }
read_verilog $::env(STA_NETLIST)
link_design $::env(STA_TOP)
read_sdc $::env(STA_SDC)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_setup -verbose > $out.check_setup.rpt
report_checks -path_delay max -group_count 20 -fields {slew cap input_pins fanout} -digits 1 > $out.max.rpt
report_checks -path_delay min -group_count 20 -digits 1 > $out.min.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out.max_end.rpt

# Summary
set f [open $out.summary.rpt w]
puts $f "design $::env(STA_TOP) netlist $::env(STA_NETLIST) sdc $::env(STA_SDC)"
puts $f "units: [sta::unit_scale_abbreviation time]s"
foreach clk [all_clocks] { puts $f "clock [get_name $clk] period [get_property $clk period]" }
puts $f "worst setup slack [worst_slack -max]"
puts $f "total negative setup slack [total_negative_slack -max]"
puts $f "worst hold slack [worst_slack -min]"
puts $f "setup violating endpoints [sta::endpoint_violation_count max]"
puts $f "hold violating endpoints [sta::endpoint_violation_count min]"
close $f
