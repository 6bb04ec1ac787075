# ============================================================================
# eco.tcl : ECO 2, hop overrun clear, on spare cells
# ============================================================================

set from_stage trim
set corners {ss ff}
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl
source flow/lib/spares.tcl

# The grade top's trimmed database is read from RUN_DIR and left as it is. Everything this
# stage writes goes to ECO_DIR.
set run_dir [flow_setting ECO_DIR build/dds_top_1200_eco]
file mkdir $run_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

# As in the trim stage, the SDC is read again on extracted wires, because it
# picks the reference register of the port budgets when it is read.
proc extracted_timing {rules spef} {
  extract_for_timing $rules $spef
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set net [[[find_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

proc centre_um {inst} {
  set box [[find_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance_um {from to} {
  lassign [centre_um $from] x0 y0
  lassign [centre_um $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc wire_um {name} {
  set wire [[find_net $name] getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Released cells and nets
# ----------------------------------------------------------------------------
# Synthesis renumbers its generated names whenever the RTL changes, so the
# cells and nets that the change reads are found from the RTL registers by
# following the netlist. Each must have the function given here.
proc net_driver {name} {
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

proc net_loads {name pattern pin} {
  set names {}
  foreach iterm [[find_net $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc only_one {what names} {
  if {[llength $names] == 0} { error "eco: no $what" }
  if {[llength $names] > 1} { error "eco: [llength $names] cells for $what: $names" }
  return [lindex $names 0]
}

proc connected_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq ""} { error "eco: $inst/$pin is unconnected" }
  return $net
}

set busy_flop    {u_command.busy$_DFFE_PP_}
set type0_flop   {u_command.captured_type\[0\]$_DFF_P_}
set type1_flop   {u_command.captured_type\[1\]$_DFF_P_}
set address_flop {u_command.captured_address\[4\]$_DFF_P_}
set overrun_flop {u_hop.overrun$_DFFE_PP_}

set busy_qn      [connected_net $busy_flop QN]
set type0_qn     [connected_net $type0_flop QN]
set type1_qn     [connected_net $type1_flop QN]
set address_qn   [connected_net $address_flop QN]
set overrun_qn   [connected_net $overrun_flop QN]
set overrun_next [connected_net $overrun_flop D]

# The load enable must be busy & !type[1] & !type[0]: AND3 of both type QNs
# and the inverse of busy's QN
set gates {}
foreach gate [net_loads $type0_qn AND3* A] {
  if {[pin_net $gate B] ne $type1_qn} { continue }
  set inverse [pin_net $gate C]
  if {$inverse eq ""} { continue }
  set driver [net_driver $inverse]
  if {$driver ne "" && [string match INV* [[[find_inst $driver] getMaster] getName]] && \
      [pin_net $driver A] eq $busy_qn} {
    lappend gates $gate
  }
}
set load_gate   [only_one "AND3 of both type QNs and the inverse of busy's QN" $gates]
set load_enable [connected_net $load_gate Y]

# The tap, the load enable inverted
set tap_cell      [only_one "inverter on the load enable $load_enable" [net_loads $load_enable INV* A]]
set load_enable_n [connected_net $tap_cell Y]

# The flag, the overrun register's QN inverted
set flag_inverter [only_one "inverter on the overrun QN $overrun_qn" [net_loads $overrun_qn INV* A]]
set flag_net      [connected_net $flag_inverter Y]

# The overrun register's next state, an AO32 with the flag on B2
set load_cell [net_driver $overrun_next]
if {$load_cell eq "" || ![string match AO32* [[[find_inst $load_cell] getMaster] getName]]} {
  error "eco: the overrun register's D ($overrun_next) is not driven by an AO32"
}
if {[pin_net $load_cell B2] ne $flag_net} {
  error "eco: $load_cell/B2 is not on the flag $flag_net"
}

set masters [list \
  $load_gate      AND3x1_ASAP7_75t_R \
  $tap_cell       INVx1_ASAP7_75t_R \
  $flag_inverter  INVx1_ASAP7_75t_R \
  $load_cell      AO32x1_ASAP7_75t_R \
]
foreach {inst master} $masters {
  set found [[[find_inst $inst] getMaster] getName]
  if {$found ne $master} { error "eco: $inst is $found, expected $master" }
}

# What was found, by role, for the report and the make files
set released [list \
  busy         $busy_flop      QN  $busy_qn \
  type0        $type0_flop     QN  $type0_qn \
  type1        $type1_flop     QN  $type1_qn \
  address      $address_flop   QN  $address_qn \
  load_enable  $load_gate      Y   $load_enable \
  tap          $tap_cell       Y   $load_enable_n \
  overrun      $overrun_flop   QN  $overrun_qn \
  flag         $flag_inverter  Y   $flag_net \
  moved        $load_cell      B2  $flag_net \
  next_state   $load_cell      Y   $overrun_next \
]
puts "eco: load enable $load_gate, tap $tap_cell, flag $flag_inverter, next state $load_cell"

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
# The nearest core_clk group on the way from the load enable's inverter to
# the overrun register's next-state gate, by the sum of both distances. The
# group beside the hop pins hangs from the hop registers' early clock net
# and is left out, as is a group without an unused flop, NOR2, NAND2 and
# inverter.
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {VDD VSS CLK}} { continue }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match $::spare_prefix*_tied_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Spare cells by group, from their names
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} {
    dict lappend group_cells $group $inst
  }
}

proc spare_of_type {group pattern} {
  set names {}
  foreach inst [dict get $::group_cells $group] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  foreach name [lsort -dictionary $names] {
    if {[spare_unused [find_inst $name]]} { return $name }
  }
  return ""
}

spare_load_groups
lassign [centre_um $tap_cell] tap_x tap_y
lassign [centre_um $load_cell] load_x load_y
set candidates {}
foreach group $spare_groups {
  lassign $group name - clock x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set clock_net [$block findNet $clock]
  set reason ""
  if {$clock_net eq "NULL" || [spare_clock_root $clock_net] ne "core_clk"} {
    set reason "not on core_clk"
  } elseif {$clock eq "hop_clock_lead_net"} {
    set reason "hop registers' early clock"
  }
  set cells {}
  if {$reason eq ""} {
    foreach pattern {SDF* NOR2* NAND2* INV*} {
      set cell [spare_of_type $name $pattern]
      if {$cell eq ""} {
        set reason "no unused [string trimright $pattern *]"
        break
      }
      lappend cells $cell
    }
  }
  set to_tap  [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set to_load [expr {abs($x - $load_x) + abs($y - $load_y)}]
  lappend candidates [list $name [expr {$to_tap + $to_load}] $to_tap $to_load $clock $reason $cells]
}
set candidates [lsort -real -index 1 $candidates]

set spare_group ""
set out [open $run_dir/reports/eco_groups.rpt w]
puts $out "# spare groups by distance from $tap_cell to the group and on to $load_cell (um)"
foreach row $candidates {
  lassign $row name total to_tap to_load clock reason cells
  if {$spare_group eq "" && $reason eq ""} {
    set spare_group $name
    lassign $cells clear_flop spare_nor spare_nand spare_inv
    set reason "chosen"
  }
  puts $out [format "%-10s %7.1f %7.1f %7.1f  %-28s %s" $name $total $to_tap $to_load $clock $reason]
}
close $out
if {$spare_group eq ""} { error "eco: no core_clk spare group with the four spares free" }
puts "eco: spare group $spare_group, flop $clear_flop, $spare_nor, $spare_nand, $spare_inv"

# ----------------------------------------------------------------------------
# Chain link
# ----------------------------------------------------------------------------
# Two neighbouring flops of a top core_clk chain, whose link is a plain net
# from QN to SI, on the clock leaf nearest the clear register. Shift hold
# through the new flop then sees the skew of one leaf. Of the pairs on that
# leaf, the one that adds the least wire. A leaf behind a clock gate is
# left out, because the spare flops hang on ungated leaves and a gated
# leaf arrives later by the gate's delay, which shift hold would not keep.
proc is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && \
                ![string match $::spare_prefix* [$inst getName]]}]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getName] eq "hop_clock_lead_net"} { continue }
  dict lappend leaves [$net getName] $inst
}
lassign [centre_um $clear_flop] clear_x clear_y
set ranked {}
dict for {leaf flops} $leaves {
  set nearest {}
  foreach inst $flops {
    lassign [centre_um [$inst getName]] x y
    set distance [expr {abs($x - $clear_x) + abs($y - $clear_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  lappend ranked [list $leaf $nearest]
}
set ranked [lsort -real -index 1 $ranked]

set chain_after ""
foreach row $ranked {
  lassign $row leaf -
  if {[spare_clock_root [find_net $leaf]] ne "core_clk"} { continue }
  if {[spare_clock_gated [find_net $leaf]]} { continue }
  set on_leaf [dict get $leaves $leaf]
  set best ""
  foreach inst $on_leaf {
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} { continue }
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} { continue }
      set next [$iterm getInst]
      if {[lsearch -exact $on_leaf $next] < 0} { continue }
      set added [expr {[distance_um [$inst getName] $clear_flop] + \
                       [distance_um $clear_flop [$next getName]] - \
                       [distance_um [$inst getName] [$next getName]]}]
      if {$best eq "" || $added < [lindex $best 2]} {
        set best [list [$inst getName] [$next getName] $added]
      }
    }
  }
  if {$best ne ""} {
    lassign $best chain_after chain_next link_added
    set chain_leaf $leaf
    break
  }
}
if {$chain_after eq ""} { error "eco: no chain link on a core_clk leaf" }

# Chain index, traced back from the link through flops and buffers to its
# scan_in port
proc chain_port_of {inst_name} {
  set net [[[find_inst $inst_name] findITerm SI] getNet]
  for {set step 0} {$step < 4000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { return $index }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set input [$inst findITerm [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "A"}]]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  error "eco: $inst_name reaches no scan_in port"
}
set chain_index [chain_port_of $chain_after]
puts [format "eco: chain %d, %s to %s on %s, %.1f um added" \
  $chain_index $chain_after $chain_next $chain_leaf $link_added]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# Cones of the patched netlist against the released one's. The run word
# loads on the AND3 of busy and both type bits low, whose inverse, the tap,
# feeds the run word's hold term. The overrun register's next state is an
# AO32, reset_n & hop_read & strobe_pin | reset_n & overrun, with overrun on
# B2 through the inverter of the register's QN. The clear is
#   clear_next = load & captured_address[4] = NOR2(!load, captured_address[4] QN)
#   B2         = overrun & !clear           = INV(NAND2(overrun, clear QN))
# so the priority of reset, then a new overrun, then the clear is the AO32's.
# The flops have only QN, and the spare keeps the RTL register's polarity:
# it stores clear_next and drives clear QN.
# New connections: instance, pin, net. Names starting eco2_ are new nets.
set link_net [pin_net $chain_after QN]
set scan_enable_net [pin_net $chain_next SE]
set connections [list \
  $spare_nor   A   $load_enable_n \
  $spare_nor   B   $address_qn \
  $spare_nor   Y   eco2_clear_next \
  $clear_flop  D   eco2_clear_next \
  $clear_flop  QN  eco2_clear_n \
  $spare_nand  A   $flag_net \
  $spare_nand  B   eco2_clear_n \
  $spare_nand  Y   eco2_hold_n \
  $spare_inv   A   eco2_hold_n \
  $spare_inv   Y   eco2_hold \
  $load_cell   B2  eco2_hold \
  $clear_flop  SI  $link_net \
  $clear_flop  SE  $scan_enable_net \
  $chain_next  SI  eco2_clear_n \
]

# Used spares and their function, for the spare check and the hand-off
set used_spares [list \
  $clear_flop  "overrun clear register (u_command.overrun_clear), chain $chain_index" \
  $spare_nor   "clear condition: run word load and captured address bit 4" \
  $spare_nand  "overrun hold term, inverted" \
  $spare_inv   "overrun hold term to the overrun register's next state" \
]

# ----------------------------------------------------------------------------
# Distances and timing before the change
# ----------------------------------------------------------------------------
set out [open $run_dir/reports/eco_distances.rpt w]
puts $out "# Manhattan distance between cell centres, and routed length of released nets (um)"
foreach {from to} [list \
    $busy_flop $overrun_flop \
    $address_flop $overrun_flop \
    $tap_cell $clear_flop \
    $address_flop $clear_flop \
    $clear_flop $load_cell \
    $flag_inverter $clear_flop \
    $chain_after $clear_flop \
    $clear_flop $chain_next] {
  puts $out [format "distance  %-44s %-44s %7.1f" $from $to [distance_um $from $to]]
}
foreach net [list $load_enable $load_enable_n $address_qn $overrun_qn $flag_net] {
  puts $out [format "wire      %-44s %7.1f" $net [wire_um $net]]
}
puts $out [format "wire      %-44s %7.1f" $link_net [wire_um $link_net]]
close $out

extracted_timing $rules $run_dir/eco_start.spef
report_corner_slack eco_start
report_stage_slack eco_start

# Slack of every path endpoint, setup and hold, worst over the corners
proc write_endpoint_slack {file} {
  set out [open $file w]
  set pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI] \
                   [get_pins -hierarchical */SE] [all_outputs] \
                   [get_pins -of_objects [get_cells u_channel*] -filter "direction == input"]]
  foreach pin [lsort -unique $pins] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {[string match -nocase *inf* $setup] && [string match -nocase *inf* $hold]} { continue }
    puts $out [format "%s %s %s" [get_full_name $pin] $setup $hold]
  }
  close $out
}
write_endpoint_slack $run_dir/reports/eco_start.endpoints

# Worst setup at SS and hold at FF of the paths through each net
proc write_net_slack {file nets} {
  set out [open $file w]
  foreach name $nets {
    set row [list $name]
    foreach corner {ss ff} side {max min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $side -corner $corner \
                   -group_path_count 1]
      lappend row [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    }
    puts $out [format "%-28s setup SS %8s  hold FF %8s" {*}$row]
  }
  close $out
}
set tapped [list $load_enable_n $address_qn $flag_net $overrun_next $link_net $scan_enable_net]
write_net_slack $run_dir/reports/eco_start.nets $tapped

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
global_route -start_incremental

# The spares are dont_touch, so that no repair takes them. The mark is
# lifted for the rewiring and set again after it.
set untouchable {}
foreach {inst pin net_name} $connections {
  set objects [list [find_inst $inst]]
  set old [[[find_inst $inst] findITerm $pin] getNet]
  if {$old ne "NULL"} { lappend objects $old }
  if {[$block findNet $net_name] ne "NULL"} { lappend objects [$block findNet $net_name] }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouchable $object
    }
  }
}

set touched {}
foreach {inst pin net_name} $connections {
  set iterm [[find_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} { error "eco: no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  lappend touched $net_name
  puts [format "eco: %-40s %-3s %-24s (was %s)" $inst $pin $net_name \
    [expr {$old eq "NULL" ? "unconnected" : [$old getName]}]]
}
set touched [lsort -unique $touched]
global_connect
foreach object [lsort -unique $untouchable] { $object setDoNotTouch 1 }

# New and changed nets keep to M2 to M5, so that the change needs the masks
# of M1 to M5 and their vias only. M5 is vertical, so runs east and west
# take M4.
set_net_routing -layers M2-M5 [get_nets $touched]
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion.rpt
detailed_route -output_drc $run_dir/reports/eco_drc_first.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $run_dir/reports/eco_drc.rpt
set antennas [check_antennas -report_file $run_dir/reports/eco_antenna.rpt]
set wiring_faults [check_wiring]

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set out [open $run_dir/reports/eco.unrouted w]
puts $out "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 99] { puts $out $name }
close $out

save_stage route

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
set out [open $run_dir/reports/eco.connections w]
puts $out "# instance, pin, net after the change"
foreach {inst pin net_name} $connections {
  puts $out [format "%-40s %-3s %-24s" $inst $pin $net_name]
}
close $out

set out [open $run_dir/reports/eco.released w]
puts $out "# released cells and nets that the change reads: role, instance, pin, net"
foreach {role inst pin net_name} $released {
  puts $out [format "%-12s %-44s %-3s %s" $role $inst $pin $net_name]
}
close $out

set out [open $run_dir/reports/eco.spares w]
puts $out "# spares used by ECO 2, and their function"
foreach {inst function} $used_spares {
  puts $out [format "%-20s %s" $inst $function]
}
close $out

set out [open $run_dir/reports/eco.chain w]
puts $out "chain $chain_index after $chain_after flop $clear_flop before $chain_next"
close $out

# Box of the patch picture: the used spares, the cells they tap and the
# chain neighbours, with 4 um around them
set xs {}
set ys {}
foreach name [concat [dict keys $used_spares] [list $tap_cell $load_cell $chain_after $chain_next \
                $address_flop]] {
  lassign [centre_um $name] x y
  lappend xs $x
  lappend ys $y
}
set out [open $run_dir/reports/eco.area w]
puts $out [format "%.0f %.0f %.0f %.0f" [expr {floor([tcl::mathfunc::min {*}$xs] - 4)}] \
  [expr {floor([tcl::mathfunc::min {*}$ys] - 4)}] [expr {ceil([tcl::mathfunc::max {*}$xs] + 4)}] \
  [expr {ceil([tcl::mathfunc::max {*}$ys] + 4)}]]
close $out

set out [open $run_dir/reports/eco.nets w]
foreach name $touched {
  puts $out [format "%-28s %7.1f um" $name [wire_um $name]]
}
close $out

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
extracted_timing $rules $run_dir/eco.spef
report_corner_slack eco
report_stage_slack eco
write_endpoint_slack $run_dir/reports/eco.endpoints
write_net_slack $run_dir/reports/eco.nets_slack [concat $tapped eco2_clear_next eco2_clear_n eco2_hold_n eco2_hold]

# The two new paths: into the clear register and from it to the overrun
# register
set new_paths $run_dir/reports/eco.new_paths
report_checks -path_delay max -to [get_pins $clear_flop/D] -corner ss -digits 1 -fields {slew cap} > $new_paths
report_checks -path_delay min -to [get_pins $clear_flop/D] -corner ff -digits 1 -fields {slew cap} >> $new_paths
report_checks -path_delay max -through [get_nets eco2_hold] -corner ss -digits 1 -fields {slew cap} >> $new_paths
report_checks -path_delay min -through [get_nets eco2_hold] -corner ff -digits 1 -fields {slew cap} >> $new_paths
report_checks -path_delay max -through [get_nets eco2_clear_n] -to [get_pins $chain_next/SI] -corner ss \
  -digits 1 -fields {slew cap} >> $new_paths
report_checks -path_delay min -through [get_nets eco2_clear_n] -to [get_pins $chain_next/SI] -corner ff \
  -digits 1 -fields {slew cap} >> $new_paths

# Slew of each new and changed net's pins at SS
set out [open $run_dir/reports/eco.slews w]
foreach name $touched {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    puts $out [format "%-28s %-48s %6.1f ps" $name [get_full_name $pin] [get_property $pin slew_max]]
  }
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/eco.electrical

# Endpoints whose slack moved by more than 5 ps, and whether a path to each
# runs through a net of the change. One that does not breaks the 5 ps rule
# for paths that share nothing with the change.
proc read_endpoint_slack {file} {
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line pin setup hold
    dict set slacks $pin [list $setup $hold]
  }
  close $in
  return $slacks
}
set before [read_endpoint_slack $run_dir/reports/eco_start.endpoints]
set after  [read_endpoint_slack $run_dir/reports/eco.endpoints]
set change_nets [get_nets $touched]
set unexplained 0
set out [open $run_dir/reports/eco.moved w]
puts $out "# endpoint, check, slack before and after the change (ps), through the change"
dict for {pin slacks} $after {
  foreach check {setup hold} side {max min} index {0 1} {
    set new [lindex $slacks $index]
    set old [expr {[dict exists $before $pin] ? [lindex [dict get $before $pin] $index] : "inf"}]
    if {[string tolower $old] eq [string tolower $new]} { continue }
    if {[string match -nocase *inf* "$old $new"] || ![string is double $old] || ![string is double $new]} {
      set moved 1
    } else {
      set moved [expr {abs($new - $old) > 5.0}]
    }
    if {!$moved} { continue }
    if {[catch {find_timing_paths -through $change_nets -to [get_pins $pin] -path_delay $side \
                  -group_path_count 1} paths]} {
      set paths {}
    }
    set through [llength $paths]
    if {!$through} { incr unexplained }
    puts $out [format "%-56s %-5s %10s %10s %s" $pin $check $old $new [expr {$through ? "yes" : "NO"}]]
  }
}
close $out

# Lead of the hop registers' clock over the mean arrival of the top's
# registers and of the partitions' registers at SS, on extracted wires
set hop_times {}
foreach iterm [[find_net hop_clock_lead_net] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match $spare_prefix* [$inst getName]]} { continue }
  lappend hop_times [mean_of [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] core_clk ss]]
}
lassign [sink_arrivals core_clk ss [dict get $channel_libs ss]] sinks
set out [open $run_dir/reports/eco.hop_lead w]
puts $out [format "hop registers     %2d  mean %7.1f ps" [llength $hop_times] [mean_of $hop_times]]
foreach kind {register partition} {
  lassign [dict get $sinks $kind] count mean
  puts $out [format "%-16s %5d  mean %7.1f ps  hop lead %6.1f ps" $kind $count $mean [expr {$mean - [mean_of $hop_times]}]]
}
close $out

set drc 0
if {[file exists $run_dir/reports/eco_drc.rpt]} {
  set in [open $run_dir/reports/eco_drc.rpt]
  set drc [regexp -all -line {^violation type} [read $in]]
  close $in
}
set out [open $run_dir/reports/eco.summary w]
puts $out [format "spares_used        %d" [expr {[llength $used_spares] / 2}]]
puts $out [format "connections        %d" [expr {[llength $connections] / 3}]]
puts $out [format "nets_touched       %d" [llength $touched]]
puts $out [format "router_drc         %d" $drc]
puts $out [format "unrouted_nets      %d" [llength $unrouted]]
puts $out [format "antenna_routed     %d" $antennas]
puts $out [format "wiring_faults      %d" $wiring_faults]
puts $out [format "moved_unexplained  %d" $unexplained]
close $out

if {$unexplained} {
  error "eco: $unexplained endpoints moved by more than 5 ps with no path through the change"
}

# A change that leaves negative slack stops the stage, so that its wiring
# is looked at before anything is signed off.
foreach corner {ss ff} side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if {$worst < 0.0} {
    error "eco: [string toupper $corner] $side slack is $worst ps after the change"
  }
}
