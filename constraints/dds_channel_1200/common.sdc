# ============================================================================
# common.sdc : 1.2 GHz partition constraints shared by both modes
# ============================================================================

# Units are ps and fF, those of the ASAP7 Liberty.
if {![info exists dds_mode] || $dds_mode ni {func shift}} {
    error "dds_channel_1200 SDC: set dds_mode to func or shift before sourcing common.sdc"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period [expr {$dds_mode eq "func" ? 833 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is 0 in func and 1 in shift, where only the scan chains are live.
# A timing view leaves it free, so that the view keeps the arcs of the scan
# ports for the top's shift mode.
if {![info exists dds_timing_view]} {
    set_case_analysis [expr {$dds_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# A timing view has no driver on its inputs, since the driver on core_clk
# would enter every arc of the view.
if {![info exists dds_timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The lane SRAMs have only a typical view, so their arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set func_inputs  [delete_from_list [all_inputs] [concat [get_ports core_clk] $scan_inputs]]
set func_outputs [delete_from_list [all_outputs] $scan_outputs]

if {$dds_mode eq "func"} {
    # The outside time does not scale with the clock: the profile SRAM's
    # derated clock-to-output (240 ps), about 150 ps of spine and 60 ps of
    # margin stay 450 ps. The 353 ps left inside the partition is for a port
    # buffer and the register at the pin. Holds are 0 because the top's
    # registers share the clock tree.
    set in_max 450; set out_max 450
    # Idle scan ports keep the same budget
    set scan_in_max 450; set scan_out_max 450
} else {
    # The project's 2000 ps scan budget applies to every port in shift.
    set in_max 2000; set out_max 2000
    set scan_in_max 2000; set scan_out_max 2000
}

# Functional ports
set_input_delay  {*}$at_core -max $in_max  $func_inputs
set_input_delay  {*}$at_core -min 0        $func_inputs
set_output_delay {*}$at_core -max $out_max $func_outputs
set_output_delay {*}$at_core -min 0        $func_outputs

# Scan ports
set_input_delay  {*}$at_core -max $scan_in_max  $scan_inputs
set_input_delay  {*}$at_core -min 0             $scan_inputs
set_output_delay {*}$at_core -max $scan_out_max $scan_outputs
set_output_delay {*}$at_core -min 0             $scan_outputs

# No exceptions, as there is one clock and every port is registered at its pin.
