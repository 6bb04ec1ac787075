# constraints/dds_channel/common.sdc -- dds_channel, the hardened partition (placed four times
# in dds_top), in both modes. func.sdc and shift.sdc set dds_mode and source this file.
# Units: ps and fF, those of the ASAP7 Liberty. Names are ports of the partition only.
# Order as 'signoff help timing' wants it: clocks, case analysis, drivers and loads, derates,
# then the port budgets at the mean clock arrival, then the exceptions.

if {![info exists dds_mode] || $dds_mode ni {func shift}} {
    error "dds_channel SDC: set dds_mode to func or shift before sourcing common.sdc"
}

# ---------------------------------------------------------------------------------------------
# Clock: core_clk, 1.1 GHz in func (909 ps), 100 MHz scan shift (10000 ps).
set core_period [expr {$dds_mode eq "func" ? 909 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------------------------------------
# Mode. The mode is chosen by case analysis on scan_en: 0 in func (each scan flop takes D), 1 in
# shift (each scan flop takes SI, so only the chains scan_in -> scan_out are live).
set_case_analysis [expr {$dds_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ---------------------------------------------------------------------------------------------
# Outside drive and load: every input (the clock too) is driven by a BUFx2 and every output sees
# 10 fF. (Timing views are written from a copy without the clock's driver: 'signoff help levels'.)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------------------------
# On-chip variation: 5% early and late on cells and nets.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The lane SRAMs have only a typical view: 10% on their arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set func_inputs  [delete_from_list [all_inputs] [concat [get_ports core_clk] $scan_inputs]]
set func_outputs [delete_from_list [all_outputs] $scan_outputs]

if {$dds_mode eq "func"} {
    # Every partition port is registered next to its pin, and sits on core_clk.
    # Inputs come from top registers or from the profile SRAM, whose clock-to-output is 218 ps
    # (typical view) x 1.10 derate = 240 ps, plus the spine's wires and repeaters to the
    # partition's south edge (about 150 ps) and 60 ps of margin: 450 ps. That leaves
    # 909 - 30 - 450 = 429 ps for the input buffer, the wire to the pin register and its setup.
    # Outputs leave a pin register at the pin and cross the spine to a top register (the output
    # alignment row, the next stage of the spine) in the same 450 ps, leaving 429 ps inside.
    # Hold: 0 ps, the top's registers sit on the same tree.
    set in_max 450; set out_max 450
    # Scan ports are idle in func but stay constrained: the partition's budget.
    set scan_in_max 450; set scan_out_max 450
} else {
    # Shift at 10000 ps: the project's scan budget of 2000 ps for every port, scan or not.
    set in_max 2000; set out_max 2000
    set scan_in_max 2000; set scan_out_max 2000
}
set_input_delay  {*}$at_core -max $in_max  $func_inputs
set_input_delay  {*}$at_core -min 0        $func_inputs
set_output_delay {*}$at_core -max $out_max $func_outputs
set_output_delay {*}$at_core -min 0        $func_outputs
set_input_delay  {*}$at_core -max $scan_in_max  $scan_inputs
set_input_delay  {*}$at_core -min 0             $scan_inputs
set_output_delay {*}$at_core -max $scan_out_max $scan_outputs
set_output_delay {*}$at_core -min 0             $scan_outputs

# No exceptions: one clock, every port registered at its pin.
