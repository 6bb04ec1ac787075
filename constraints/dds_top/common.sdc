# constraints/dds_top/common.sdc -- dds_top, in both modes. func.sdc and shift.sdc set dds_mode
# and source this file. Units: ps and fF, those of the ASAP7 Liberty. The hardened partitions
# u_channel0..3 are timed by their own views; names here are top ports and library cells only.
# Order as 'signoff help timing' wants it: clocks, case analysis, drivers and loads, derates,
# then the port budgets at the mean clock arrival, then the exceptions.

if {![info exists dds_mode] || $dds_mode ni {func shift}} {
    error "dds_top SDC: set dds_mode to func or shift before sourcing common.sdc"
}

# ---------------------------------------------------------------------------------------------
# Clocks, core_clk first. core_clk: 1.1 GHz in func (909 ps); fabric_clk: the AHB clock, 250 MHz
# in func (4000 ps). Both shift at 100 MHz (10000 ps). The two are asynchronous: their crossings
# are bounded below, under 'Exceptions'.
set core_period   [expr {$dds_mode eq "func" ? 909 : 10000}]
set fabric_period [expr {$dds_mode eq "func" ? 4000 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# ---------------------------------------------------------------------------------------------
# Mode. The mode is chosen by case analysis on scan_en: 0 in func (each scan flop takes D), 1 in
# shift (each scan flop takes SI, so only the chains scan_in -> scan_out are live).
set_case_analysis [expr {$dds_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ---------------------------------------------------------------------------------------------
# Outside drive and load: every input (the clocks too) is driven by a BUFx2 and every output
# sees 10 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------------------------
# On-chip variation: 5% early and late on cells and nets.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The profile SRAMs have only a typical view: 10% on their arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set at_core   [at_mean_arrival core_clk]
set at_fabric [at_mean_arrival fabric_clk]

set hop_inputs  [get_ports {hop_strobe hop_profile[*] hop_phase_reset}]
set hop_outputs [get_ports hop_ack]
set mix_outputs [get_ports {mix*}]
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set async_reset [get_ports core_rst_n]

# Scan chains: 0 to 7 belong to the top and are split between the two domains; chain 8+16*C+J is
# chain J of channel C, on core_clk (doc/interface.rst). The top's layout (flow/dds_top/place.tcl)
# gives core_clk the lower numbers and fabric_clk the rest, in proportion to their flip-flops:
# chains 6 and 7 (build/pnr_top/reports/scan_domains.json). This list must follow that split.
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

if {$dds_mode eq "func"} {
    # The specification's budgets (signoff/dds_top.limits.toml): hop_* in and out 590 ps and
    # mix* out 410 ps on core_clk; ahb_* in and out 2000 ps on fabric_clk; holds at 0 ps.
    set hop_max 590; set mix_max 410; set ahb_max 2000
    # Scan ports are idle in func but stay constrained: scan_in reaches only scan muxes that
    # scan_en = 0 holds off, and scan_out keeps its hold check (its setup is cut below, as
    # nothing samples it in func). 200 ps, the share that the partitions' 450 ps outside budget
    # leaves to the top's ports beside about 250 ps of spine.
    set scan_max 200
} else {
    # Shift at 10000 ps: the project's scan budget of 2000 ps for every port, scan or not.
    set hop_max 2000; set mix_max 2000; set ahb_max 2000
    set scan_max 2000
}
set_input_delay  {*}$at_core -max $hop_max $hop_inputs
set_input_delay  {*}$at_core -min 0        $hop_inputs
set_output_delay {*}$at_core -max $hop_max $hop_outputs
set_output_delay {*}$at_core -min 0        $hop_outputs
set_output_delay {*}$at_core -max $mix_max $mix_outputs
set_output_delay {*}$at_core -min 0        $mix_outputs
# ahb_hresetn is timed as an AHB input: its release is synchronous to fabric_clk.
set_input_delay  {*}$at_fabric -max $ahb_max $ahb_inputs
set_input_delay  {*}$at_fabric -min 0        $ahb_inputs
set_output_delay {*}$at_fabric -max $ahb_max $ahb_outputs
set_output_delay {*}$at_fabric -min 0        $ahb_outputs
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

# ---------------------------------------------------------------------------------------------
# Exceptions.
#
# The bound on every asynchronous path is one core period at speed, 909 ps, in both modes: data
# that crosses into core_clk, or the reset into its synchronizer, must settle within one cycle of
# the faster clock so that the synchronizer's first stage resolves with the full period, and a
# word that is held while its request crosses is stable before the request arrives. Clock
# latency is left out (-ignore_clock_latency), so the bound is the wire and logic delay alone.
set crossing_bound 909

if {$dds_mode eq "func"} {
    # In func (scan_en = 0) nothing samples scan_out: the tester strobes it only while shifting,
    # also the first bit after a capture edge, and shift.sdc times those paths at the shift
    # clock. The chains' ends reach the east edge over up to 700 um of spine, which one core
    # period can't hold. The hold check at these ports stays.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# core_rst_n is asynchronous (doc/plan.rst 6.3) and goes only to a two-flop synchronizer on
# core_clk. It gets a start on core_clk (0 ps, so that the timer starts its paths), and the bound
# below replaces its setup check: its wire to the first stage settles within one core period.
set_input_delay {*}$at_core 0 $async_reset
# core_rst_n is asynchronous: bound its path to the synchronizer's first stage (see above).
set_max_delay $crossing_bound -ignore_clock_latency -from $async_reset
# core_rst_n is asynchronous: no hold check against core_clk, the bound above stands.
set_false_path -hold -from $async_reset

# ahb_hresetn also enters the core domain, through a two-flop synchronizer on core_clk (the core
# sees the fabric reset and stops every channel, doc/plan.rst 6.3). That path is asynchronous to
# core_clk. It starts at the pin's AHB budget after fabric_clk, and its wire to the first stage
# must settle within one core period after that: budget + bound.
set_max_delay [expr {$ahb_max + $crossing_bound}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# fabric_clk -> core_clk crossings (commands, staged table words and profiles, fabric reset):
# asynchronous, synchronized in the core domain; bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric_clk -> core_clk: asynchronous, no hold relation between the clocks; the bound stands.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# core_clk -> fabric_clk crossings (answers, status flags, core ready): asynchronous,
# synchronized in the fabric domain; bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# core_clk -> fabric_clk: asynchronous, no hold relation between the clocks; the bound stands.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
