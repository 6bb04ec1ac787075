# ============================================================================
# cts.tcl : clock trees, early hop registers and repair
# ============================================================================

set from_stage place
set corners {ss ff}
# The tree is built against ideal clocks, and the SDC is read again once it
# stands.
set ::clock_tree_built 0
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl
source flow/lib/spares.tcl

set block [ord::get_db_block]
set views [dict create ss $channel_lib ff [dict get $channel_libs ff]]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# Each of the top's chains leaves through an AND with scan_en ahead of its
# tail buffer, so that scan_out reads low in functional mode as the
# interface has it. The enable is taken behind scan_en's port buffer, which
# must stay the port's only load. The partitions gate their own chains.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_net ""
foreach iterm [$enable_port getITerms] {
  if {[string match port_buffer* [[$iterm getInst] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$enable_net eq ""} { error "cts: scan_en has no port buffer" }
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set j 0} {$j < 8} {incr j} {
  set tail [$block findInst scan_out_buffer_$j]
  if {$tail eq "NULL"} { error "cts: no tail buffer on chain $j" }
  set chain_end [[$tail findITerm A] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$j]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$j]
  [$tail findITerm A] disconnect
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated
  [$tail findITerm A] connect $gated
  $gate setLocation {*}[$tail getLocation]
  $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Beside each logic cluster of the spine: two groups in each of the AHB
# slave with its register file, the table loader and the core reset
# synchronizer with its drain line, one in the hop sequencer, one at each
# profile SRAM's control and one at the middle of each output alignment row.
# A group's flops take the clock of most of the five registers nearest to
# it, because the AHB slave and the table loader share one area. As sinks
# of the tree builder, the spare flops gave a core_clk tree with 9 ps more
# spread at FF and twice the hold buffers, so they hang on the nearest leaf
# of their domain once the tree is built and repaired. The group at the hop
# pins goes to the hop registers' early clock below.
set clusters {
  ahb       {u_ahb.*}                   {}                     2
  loader    {u_command.*}               {}                     2
  reset     {u_core_reset.*}            {}                     2
  hop       {u_hop.*}                   {u_hop.*_pin*}         1
}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend clusters slice${channel}_control [list u_slice$channel.*] [list u_slice$channel.mix_*] 1
  lappend clusters slice${channel}_output [list u_slice$channel.mix_*] {} 1
}
# The registers at the pins stay where they are, so a group takes only
# sites that no cell holds.
spare_obstacles all
foreach {label patterns exclusions parts} $clusters {
  set index 0
  foreach centre [spare_part_centres [spare_points $patterns $exclusions] $parts snap] {
    spare_group [expr {$parts > 1 ? "${label}_$index" : $label}] {*}$centre nearby
    incr index
  }
}
set hop_pins {}
foreach bterm [$block getBTerms] {
  if {[string match hop_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend hop_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set hop_spares [spare_group hop_pins {*}[lindex [spare_part_centres $hop_pins 1 snap] 0] hop_clock_lead_net]
set spare_gates [spare_protect]
puts "cts: [llength $spare_groups] spare groups"

global_connect
detailed_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# LVT buffers take about 100 ps off core_clk's insertion against RVT, which
# is less on-chip variation on every path that leaves the tree early.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L

# The partitions' clock pins are sinks that carry the delay inside them
# (max_clock_tree_path in their view), so the tree clocks them early by that
# much and their registers meet the top's at the same mean arrival. The
# profile SRAMs have none and sit on the register tree.
set before_tree [instance_count]
clock_tree_synthesis
detailed_placement
check_placement -verbose
set after_tree [instance_count]

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_tree cts_tree $views

# ----------------------------------------------------------------------------
# Hop input registers
# ----------------------------------------------------------------------------
# The hop inputs' hold need at FF comes from the derate on two clock paths of
# about 330 ps, which takes four or five hold buffers, and these cost about
# 130 ps of setup at SS. Their registers are therefore clocked ahead of the
# mean: one buffer of their own hangs from the tree net whose arrival puts
# them about 60 ps early at SS, where hold is met through the port buffer
# alone. Sign-off lists them as clocked apart for pin timing.
set hop_lead 60.0
set hop_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hop_* $name] || [$bterm getIoType] ne "INPUT"} { continue }
  set net [$bterm getNet]
  set register ""
  for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        set register $inst
      } elseif {![[$inst getMaster] isSequential] && $next eq ""} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
    if {$net eq "" || $net eq "NULL"} { break }
  }
  if {$register eq ""} { error "cts: no register behind $name" }
  lappend hop_registers $register
}

proc mean_arrival {pins corner} {
  return [mean_of [lmap pin $pins { mean_of [clock_arrival $pin core_clk $corner] }]]
}
set hop_clock_pins [lmap register $hop_registers { get_pins [$register getName]/CLK }]
set hop_before [mean_arrival $hop_clock_pins ss]

# Tree nets above the first register's leaf, nearest first
set lead_buffer BUFx4_ASAP7_75t_L
set net [[[lindex $hop_registers 0] findITerm CLK] getNet]
set candidates {}
while {![llength [$net getBTerms]]} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { break }
  set net [[$driver findITerm A] getNet]
  lappend candidates [list $net 0]
}

# The lead buffer sits among the registers and moves up the tree one net at
# a time until they come at least the lead ahead of where they were.
set sum_x 0
set sum_y 0
foreach register $hop_registers {
  lassign [$register getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set lead [odb::dbInst_create $block [[ord::get_db] findMaster $lead_buffer] hop_clock_lead]
set lead_net [odb::dbNet_create $block hop_clock_lead_net]
$lead_net setSigType CLOCK
[$lead findITerm Y] connect $lead_net
foreach register $hop_registers {
  set pin [$register findITerm CLK]
  $pin disconnect
  $pin connect $lead_net
}

# The spare flops at the hop pins share the lead net: a hop input that a
# later change captures on the mean clock does not close at this period.
foreach flop {flop0 flop1} {
  [[$block findInst ${hop_spares}_$flop] findITerm CLK] connect $lead_net
}
$lead setLocation [expr {$sum_x / [llength $hop_registers]}] [expr {$sum_y / [llength $hop_registers]}]
$lead setPlacementStatus PLACED
global_connect
detailed_placement
set source_net ""
foreach candidate $candidates {
  lassign $candidate net at
  if {$source_net ne ""} { [$lead findITerm A] disconnect }
  [$lead findITerm A] connect $net
  set source_net $net
  estimate_parasitics -placement
  set hop_after [mean_arrival $hop_clock_pins ss]
  if {$hop_before - $hop_after >= $hop_lead - 10.0} { break }
}
set_dont_touch [get_cells hop_clock_lead]
set hop_after [mean_arrival $hop_clock_pins ss]
puts [format "cts: %d hop registers from %s, %.1f ps at SS before, %.1f ps after" \
  [llength $hop_registers] [$source_net getName] $hop_before $hop_after]

# ----------------------------------------------------------------------------
# Partition balance
# ----------------------------------------------------------------------------
# The tree builder takes each partition's clock pin as a sink that carries
# its view's insertion delay (max_clock_tree_path), so it clocks the pins
# early by about that much. Routed, the trunks to the pins read slower than
# these estimates, so the offsets are only written down here, and the route
# stage evens them out on extracted wires.
write_balance $run_dir/reports/cts.balance [partition_offsets $views] 0
report_stage_slack cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in func, which leaves its net unbuffered:
# free it while the fanout is repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
set after_setup [instance_count]

# Hold is repaired with scan_en free, so that the shift paths from QN to SI
# get their buffers too. Their hold does not depend on the period. The
# 10 ps margin is for the port paths: sign-off times one corner a session
# and picks each corner's own reference register, this session one for both.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set after_hold [instance_count]

detailed_placement
check_placement -verbose

# Spare flops on their leaf nets
# The repairs move the registers, so the groups that take the clock of the
# registers around them are voted and hung only now, on the placement that
# routing keeps.
puts "cts: [spare_hang_flops] spare flops hung on leaf nets"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_tree cts $views
report_stage_slack cts
report_corner_slack cts
report_clock_skew -digits 1 > $run_dir/reports/cts.skew
report_clock_skew -hold -digits 1 >> $run_dir/reports/cts.skew
report_stage_timing cts
report_stage_design cts
spare_write_report $run_dir/reports/cts.spares
set out [open $run_dir/reports/cts.cells w]
puts $out [format "tree_cells   %d" [expr {$after_tree - $before_tree}]]
puts $out [format "setup_cells  %d" [expr {$after_setup - $after_tree}]]
puts $out [format "hold_cells   %d" [expr {$after_hold - $after_setup}]]
close $out

save_stage cts
