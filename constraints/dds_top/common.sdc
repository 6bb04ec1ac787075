# ============================================================================
# common.sdc : top constraints shared by both modes
# ============================================================================

# Units are ps and fF, those of the ASAP7 Liberty. The partitions are timed by
# their own views, so only top ports and library cells are named here.
if {![info exists dds_mode] || $dds_mode ni {func shift}} {
    error "dds_top SDC: set dds_mode to func or shift before sourcing common.sdc"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   [expr {$dds_mode eq "func" ? 909 : 10000}]
set fabric_period [expr {$dds_mode eq "func" ? 4000 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is 0 in func and 1 in shift, where only the scan chains are live.
# A timing view leaves it free, so that the view keeps the arcs of the scan
# ports.
if {![info exists dds_timing_view]} {
    set_case_analysis [expr {$dds_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# A timing view has no driver on its inputs, since the driver on the clock
# ports would enter every arc of the view.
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
# The profile SRAMs have only a typical view, so their arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set at_core   [at_mean_arrival core_clk]
set at_fabric [at_mean_arrival fabric_clk]

# Port groups
set hop_inputs  [get_ports {hop_strobe hop_profile[*] hop_phase_reset}]
set hop_outputs [get_ports hop_ack]
set mix_outputs [get_ports {mix*}]
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set async_reset [get_ports core_rst_n]

# Scan chains by clock
# Chain 8 + 16*C + J is chain J of channel C on core_clk, and chains 0 to 7
# belong to the top (the interface specification, section 1). The top's
# layout stitches chains 6 and 7 on fabric_clk, and this list must follow it.
set fabric_chains {6 7}
set scan_core_in {}; set scan_core_out {}; set scan_fabric_in {}; set scan_fabric_out {}
for {set i 0} {$i < 72} {incr i} {
    if {$i in $fabric_chains} {
        lappend scan_fabric_in "scan_in\[$i\]"; lappend scan_fabric_out "scan_out\[$i\]"
    } else {
        lappend scan_core_in "scan_in\[$i\]"; lappend scan_core_out "scan_out\[$i\]"
    }
}
set scan_core_in [get_ports [concat scan_en $scan_core_in]]
set scan_core_out [get_ports $scan_core_out]

# Budget values
if {$dds_mode eq "func"} {
    # The specification's budgets
    set hop_max 590; set mix_max 410; set ahb_max 2000
    # Scan ports are idle in func but stay constrained. 200 ps is what the
    # partitions' 450 ps outside budget leaves beside about 250 ps of spine.
    set scan_max 200
} else {
    # The project's 2000 ps scan budget applies to every port in shift.
    set hop_max 2000; set mix_max 2000; set ahb_max 2000
    set scan_max 2000
}

# Hop and mixer ports on core_clk
set_input_delay  {*}$at_core -max $hop_max $hop_inputs
set_input_delay  {*}$at_core -min 0        $hop_inputs
set_output_delay {*}$at_core -max $hop_max $hop_outputs
set_output_delay {*}$at_core -min 0        $hop_outputs
set_output_delay {*}$at_core -max $mix_max $mix_outputs
set_output_delay {*}$at_core -min 0        $mix_outputs

# AHB ports on fabric_clk
# ahb_hresetn is timed as an AHB input, because its release is synchronous to
# fabric_clk.
set_input_delay  {*}$at_fabric -max $ahb_max $ahb_inputs
set_input_delay  {*}$at_fabric -min 0        $ahb_inputs
set_output_delay {*}$at_fabric -max $ahb_max $ahb_outputs
set_output_delay {*}$at_fabric -min 0        $ahb_outputs

# Scan ports
set_input_delay  {*}$at_core -max $scan_max $scan_core_in
set_input_delay  {*}$at_core -min 0         $scan_core_in
set_output_delay {*}$at_core -max $scan_max $scan_core_out
set_output_delay {*}$at_core -min 0         $scan_core_out
if {[llength $fabric_chains]} {
    set_input_delay  {*}$at_fabric -max $scan_max [get_ports $scan_fabric_in]
    set_input_delay  {*}$at_fabric -min 0         [get_ports $scan_fabric_in]
    set_output_delay {*}$at_fabric -max $scan_max [get_ports $scan_fabric_out]
    set_output_delay {*}$at_fabric -min 0         [get_ports $scan_fabric_out]
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# Every asynchronous path is bounded to one core period in both modes, so that
# a synchronizer's first stage resolves with the full period. The bound leaves
# out clock latency and covers the wire and logic delay alone.
set crossing_bound 909

# Core reset
# core_rst_n is asynchronous (the specification, section 6.3). It starts on
# core_clk at 0 ps, at the clock's edge and not at a register's arrival, so
# that its bounds cover the wire and logic delay alone.
set_input_delay -clock core_clk 0 $async_reset
# The bound replaces the setup check of core_rst_n at the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_reset
# core_rst_n is asynchronous, so it has no hold check and the bound stands.
set_false_path -hold -from $async_reset

# Fabric reset into the core
# ahb_hresetn also reaches a two-flop synchronizer on core_clk (the
# specification, section 6.3). Its bound is its AHB budget plus one core period.
set_max_delay [expr {$ahb_max + $crossing_bound}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# Clock crossings
# Commands, table words, profiles and the fabric reset are synchronized in the
# core domain, so their crossing is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so crossings into core_clk have no hold check.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Answers, status flags and core ready are synchronized in the fabric domain,
# so their crossing is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so crossings into fabric_clk have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Core reset and core ready into the fabric side
# After a second core reset the ERROR window closes from a high time of 11
# cycles only while core ready's crossing, clock-to-output included, stays
# within 200 ps and the pin's path into the core's synchronizer within 150 ps
# (the specification, section 10.5). Both bounds are tighter than those of
# the crossing group and the asynchronous input, and take their place here.
set_max_delay 200 -ignore_clock_latency -from [get_cells {u_core_reset.core_ready$_SDFF_PP0_}] \
    -to [get_cells {u_ahb.u_core_ready_sync.first_stage$_DFF_P_}]
set_max_delay 150 -ignore_clock_latency -from $async_reset -to [get_cells {u_core_reset.u_sync.first_stage$_DFF_P_}]
