# ============================================================================
# trunk_cts.tcl : clock trunk, register tree and repair of the top
# ============================================================================

set from_stage place
set corners {ss ff}
# The trees are built against ideal clocks, and the SDC is read again once
# they stand.
set ::clock_tree_built 0
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl
source flow/dds_top_1200/balance.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set views [dict create ss $channel_lib ff [dict get $channel_libs ff]]

proc to_um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# Each of the top's chains leaves through an AND with scan_en ahead of its
# tail buffer, so that scan_out reads low in functional mode. The enable is
# taken behind scan_en's port buffer, which must stay the port's only load.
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
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------
# The trunk runs in the top rows of the spine, below the partitions, and
# ends in an H over their four clock pins. Each pin lies over its profile
# SRAM, which the trunk's wires cross above M4.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x   [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y   [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_y  89.0

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dds_channel"} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} { error "cts: expected 4 partitions, found [llength $partitions]" }

set pin_x {}
foreach name $partitions {
  lassign [[[$block findInst $name] findITerm core_clk] getAvgXY] found x y
  if {!$found} { error "cts: $name/core_clk has no place" }
  lappend pin_x [to_um $x]
}

# Quarter points halfway between a pair of pins, and the middle halfway
# between them, so that every pin is the same wire length from the middle
set quarter_x [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] \
                    [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]]
set middle_x  [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}]

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------
# LVT buffers all the way, since every picosecond of trunk is insertion
# delay that the hop inputs pay in derate. At SS a stage of BUFx16f and
# 105 um of M6 at twice the width takes about 37 ps, which longer stages
# or larger cells do not beat, so every segment is cut at about 105 um.
set trunk_cell BUFx16f_ASAP7_75t_L
set repeat_um  105.0
set trunk_cells {}

proc trunk_buffer {loads x y name} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $loads -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_cells $buffer
  return $buffer
}

# Repeaters on the straight segment from x0 to the head, which stands at x1
proc repeat_segment {head x0 x1 y name} {
  set count [expr {int(ceil(abs($x1 - $x0) / $::repeat_um)) - 1}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}]
    set head [trunk_buffer [get_pins [get_name $head]/A] $x $y $name]
  }
  return $head
}

# Quarter points, each driving a pair of partition pins. A pin is driven
# by no cell of its own, so that the route stage's balance can only add
# delay in front of a partition that comes early.
set quarters {}
foreach pair {{0 1} {2 3}} x $quarter_x {
  set loads [get_pins [lmap i $pair { string cat [lindex $partitions $i] /core_clk }]]
  lappend quarters [trunk_buffer $loads $x $trunk_y clock_quarter]
}

# Branches from the middle to the quarter points
set branch_heads [lmap quarter $quarters x $quarter_x { repeat_segment $quarter $middle_x $x $trunk_y clock_branch }]
set middle [trunk_buffer [get_pins [lmap head $branch_heads { string cat [get_name $head] /A }]] \
              $middle_x $trunk_y clock_middle]

# Root run from the pin: north along the west edge to the trunk's row, then
# east to the middle. The tree builder's root at the pin drives the first
# repeater.
set rise   [expr {$trunk_y - $port_y}]
set run    [expr {$middle_x - $port_x}]
set length [expr {$rise + $run}]
set count  [expr {int(ceil($length / $repeat_um))}]
set head   $middle
for {set k [expr {$count - 1}]} {$k >= 1} {incr k -1} {
  set along [expr {$length * $k / $count}]
  if {$along <= $rise} {
    set at [list [expr {$port_x + 2.0}] [expr {$port_y + $along}]]
  } else {
    set at [list [expr {$port_x + $along - $rise}] $trunk_y]
  }
  set head [trunk_buffer [get_pins [get_name $head]/A] {*}$at clock_run]
}
puts "cts: trunk of [llength $trunk_cells] cells, middle at [format %.1f $middle_x] um, quarters at [lmap x $quarter_x {format %.1f $x}]"

# Trunk wires on the upper layers at twice the width and spacing, and the
# trunk kept as built by every later repair
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach buffer $trunk_cells {
  set net [get_nets -of_objects [get_pins [get_name $buffer]/Y]]
  lappend trunk_nets $net
  assign_ndr -ndr clock_trunk -net [get_name $net]
  set_net_routing -layers M6-M7 $net
  set_dont_touch $buffer
  set_dont_touch $net
}
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The tree builder leaves the trunk as it stands and builds the rest of
# core_clk (the top's registers, clock gates and profile SRAMs) and
# fabric_clk with the same LVT buffers as the released top.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -skip_nets $trunk_nets
estimate_parasitics -placement

set before_tree [instance_count]
clock_tree_synthesis
detailed_placement
check_placement -verbose
set after_tree [instance_count]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_tree cts_tree $views

# Arrival along the trunk at SS
foreach buffer $trunk_cells {
  set times [clock_arrival [get_pins [get_name $buffer]/Y] core_clk ss]
  puts [format "cts: trunk %-28s %-22s at (%.1f, %.1f) %s" [get_name $buffer] \
    [get_property $buffer ref_name] {*}[lmap v [[$block findInst [get_name $buffer]] getLocation] {to_um $v}] $times]
}

# ----------------------------------------------------------------------------
# Balance of the registers against the partitions
# ----------------------------------------------------------------------------
# The partitions' registers come at the trunk's delay plus their own tree's.
# Placement and global-route estimates read the register tree some 60 ps
# slower than its routed wires and the trunk about right, so the balance is
# judged on a trial route that is then taken back. A step is a buffer of
# about 25 ps, and the steps stop within half of one. The route stage
# judges the balance again on its own wires.
set rules $platform/rcx_patterns.rules
proc trial_offset {views} {
  begin_trial
  global_route -allow_congestion
  detailed_route -droute_end_iter 4 -verbose 0
  extract_for_timing $::rules $::run_dir/cts_trial.spef
  set offset [partition_offset $views]
  end_trial -undo
  estimate_parasitics -placement
  return $offset
}

set balance_steps 0
set offset [trial_offset $views]
puts [format "cts: partitions %.1f ps after the top's registers at SS on a trial route" $offset]
while {abs($offset) > 12.0 && $balance_steps < 12} {
  balance_step $offset
  detailed_placement
  set offset [trial_offset $views]
  incr balance_steps
  puts [format "cts: balance step %d, partitions %.1f ps after the top's registers" $balance_steps $offset]
}
write_balance $run_dir/reports/cts.balance [partition_offsets $views] $balance_steps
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

# Hold waits for the routed wires. On estimates the partitions look about
# 60 ps early against the register tree, and hold repair would pad every
# sample bit behind them.
set after_hold [instance_count]

detailed_placement
check_placement -verbose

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
set out [open $run_dir/reports/cts.cells w]
puts $out [format "trunk_cells  %d" [llength $trunk_cells]]
puts $out [format "balance      %d" $balance_steps]
puts $out [format "tree_cells   %d" [expr {$after_tree - $before_tree}]]
puts $out [format "setup_cells  %d" [expr {$after_setup - $after_tree}]]
puts $out [format "hold_cells   %d" [expr {$after_hold - $after_setup}]]
close $out

save_stage cts
