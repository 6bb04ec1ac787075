# ============================================================================
# eco.tcl : ECO 1, core reset re-entry, on the routed top
# ============================================================================

set from_stage route
set corners {ss ff}
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl

# The released database is read from RUN_DIR and left as it is. Everything
# this stage writes goes to ECO_DIR.
set run_dir [flow_setting ECO_DIR build/dds_top_eco]
file mkdir $run_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

# Worst setup at SS and hold at FF of the paths from the hop/sync inputs
proc hop_input_slack {} {
  set rows {}
  foreach corner {ss ff} side {max min} {
    set paths [find_timing_paths -from [get_ports {hop_strobe hop_profile* hop_phase_reset}] \
                 -path_delay $side -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    lappend rows [list $corner $side $slack]
  }
  return $rows
}

proc write_margins {file} {
  set out [open $file w]
  foreach row [hop_input_slack] {
    lassign $row corner side slack
    puts $out [format "hop inputs  %-2s %-5s worst %8.1f ps" [string toupper $corner] \
      [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Released timing
# ----------------------------------------------------------------------------
extract_for_timing $rules $run_dir/start.spef
report_corner_slack eco_start
report_stage_slack eco_start
write_margins $run_dir/reports/eco_start.margins

# ----------------------------------------------------------------------------
# Drain line
# ----------------------------------------------------------------------------
# Stage K of the line by its register name, and the stage-1 reset register
set stages [dict create]
set stage1 ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core_reset\.drain_line\\\[([0-9]+)\\\]} $name -> index]} {
    dict set stages $index $inst
  } elseif {[string match {u_core_reset.reset_n_stage1*} $name]} {
    set stage1 $inst
  }
}
if {[dict size $stages] != 128 || $stage1 eq ""} {
  error "eco: found [dict size $stages] drain stages and stage-1 register '$stage1', expected 128 and one"
}

# Net on the D pin of stage K + 1 carries stage K's value. The scan flops
# have only QN, so the path from stage K must hold an odd number of
# inverters, with buffers beside them.
proc stage_value_net {stages index} {
  set next [dict get $stages [expr {$index + 1}]]
  set net [[$next findITerm D] getNet]
  set inversions 0
  set current $net
  while 1 {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco: no driver on [$current getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq [dict get $stages $index]} { break }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "eco: $master between drain stages $index and [expr {$index + 1}]"
    }
    set current [[$inst findITerm A] getNet]
  }
  if {$inversions % 2 != 1} {
    error "eco: $inversions inversions between drain stages $index and [expr {$index + 1}]"
  }
  return $net
}

set values {}
for {set index 0} {$index < 127} {incr index} {
  lappend values [stage_value_net $stages $index]
}

# The released gate ORs the synchronized pin with the last stage. Its
# output joins the new tree as one more input, so that no cell is removed.
set released_net [[$stage1 findITerm D] getNet]
puts "eco: stage-1 register [$stage1 getName], released input net [$released_net getName]"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Fill and decap instances by row, in x order. A new cell takes a run of
# abutting ones, so that it sits in space that only they held.
set fill_pattern {^(FILLER|DECAP)}
set rows [dict create]
foreach inst [$block getInsts] {
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fills} $rows {
  dict set rows $y [lsort -integer -index 0 $fills]
}

# The run of abutting fill nearest to a target (in DBU), preferring runs
# that leave little to refill. The search widens from 2 um to 25 um.
# Returns {x y fill_list}.
proc free_run {target_x target_y width} {
  upvar #0 rows rows dbu dbu
  set best {}
  set best_cost ""
  foreach reach_um {2 5 10 25} {
    set reach [expr {$reach_um * $dbu}]
    dict for {y fills} $rows {
      if {abs($y - $target_y) > $reach} { continue }
      set count [llength $fills]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fills $first] x0 w0
        if {abs($x0 - $target_x) > $reach} { continue }
        set taken $w0
        set last $first
        set edge [expr {$x0 + $w0}]
        while {$taken < $width && $last + 1 < $count} {
          lassign [lindex $fills [expr {$last + 1}]] xn wn
          if {$xn != $edge} { break }
          incr last
          incr taken $wn
          set edge [expr {$xn + $wn}]
        }
        if {$taken < $width} { continue }
        set centre [expr {$x0 + $width / 2}]
        set cost [expr {abs($centre - $target_x) + abs($y - $target_y) + 2 * ($taken - $width)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x0 $y $first $last]
        }
      }
    }
    if {[llength $best]} { break }
  }
  if {![llength $best]} { error "eco: no free run of $width DBU near $target_x $target_y" }
  lassign $best x y first last
  set taken [lrange [dict get $rows $y] $first $last]
  dict set rows $y [lreplace [dict get $rows $y] $first $last]
  return [list $x $y $taken]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# The internal reset is asserted only once the pin and all 128 stages read
# low: an OR tree of four-input gates over stages 0 to 126, whose root also
# takes the released gate.
global_route -start_incremental

set removed {}
set added {}
set touched [list $released_net]

# Creates one gate on the given input nets, places it in fill near the
# given point, and returns its output net.
proc add_gate {name inputs target} {
  upvar #0 block block removed removed added added
  set master_name [expr {[llength $inputs] == 4 ? "OR4x1_ASAP7_75t_R" : "OR3x1_ASAP7_75t_R"}]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco1_$name]
  set output [odb::dbNet_create $block eco1_${name}_y]
  foreach net $inputs pin {A B C D} {
    if {$net eq ""} { break }
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output

  lassign $target x y
  lassign [free_run $x $y [$master getWidth]] fx fy fills
  set orient [[lindex $fills 0 2] getOrient]
  foreach fill $fills {
    set fill_inst [lindex $fill 2]
    lappend removed [list [$fill_inst getName] [[$fill_inst getMaster] getName] [lindex $fill 0] $fy]
    odb::dbInst_destroy $fill_inst
  }
  $inst setOrient $orient
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
  lappend added [list [$inst getName] $master_name $fx $fy $orient]
  return [list $inst $output]
}

# First level: four neighbouring stages a gate
set level_one {}
for {set first 0} {$first < 127} {incr first 4} {
  set nets [lrange $values $first [expr {$first + 3}]]
  set points {}
  for {set index $first} {$index < $first + [llength $nets]} {incr index} {
    lappend points [inst_centre [dict get $stages [expr {$index + 1}]]]
  }
  lappend touched {*}$nets
  lappend level_one [add_gate drain_or_1_[expr {$first / 4}] $nets [mean_point $points]]
}

# Upper levels: four gates of the level below a gate
set level $level_one
set depth 1
while {[llength $level] > 2} {
  incr depth
  set next {}
  for {set first 0} {$first < [llength $level]} {incr first 4} {
    set group [lrange $level $first [expr {$first + 3}]]
    set nets {}
    set points {}
    foreach gate $group {
      lappend nets [lindex $gate 1]
      lappend points [inst_centre [lindex $gate 0]]
    }
    lappend next [add_gate drain_or_${depth}_[expr {$first / 4}] $nets [mean_point $points]]
  }
  set level $next
}

# Root beside the stage-1 register
[$stage1 findITerm D] disconnect
set root_inputs [list [lindex $level 0 1] [lindex $level 1 1] $released_net]
set points [list [inst_centre $stage1] [inst_centre $stage1] [inst_centre [lindex $level 0 0]]]
lassign [add_gate drain_or_root $root_inputs [mean_point $points]] root_inst root_net
[$stage1 findITerm D] connect $root_net
puts "eco: [llength $added] cells added, [llength $removed] fill and decap instances removed"

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the nets that gained or lost a pin lose their wires. New nets have
# none yet.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion.rpt
detailed_route -output_drc $run_dir/reports/eco_drc_first.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The sites that the removed fill left over beside the new cells, under a
# prefix of their own so that no new name meets a released one.
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
set before_fill [instance_count]
filler_placement -prefix ECO1_FILL_ $fillers
set fill_added [expr {[instance_count] - $before_fill}]
global_connect
check_placement -verbose

drt::check_drc -output_file $run_dir/reports/eco_drc.rpt
set antennas_routed [check_antennas -report_file $run_dir/reports/eco_antenna.rpt]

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
# Changes
# ----------------------------------------------------------------------------
set out [open $run_dir/reports/eco.cells w]
foreach row $added {
  lassign $row name master x y orient
  puts $out [format "added    %-24s %-20s %9.3f %9.3f %s" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
foreach row $removed {
  lassign $row name master x y
  puts $out [format "removed  %-24s %-20s %9.3f %9.3f" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out
set out [open $run_dir/reports/eco.nets w]
foreach net $touched { puts $out [$net getName] }
close $out

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
extract_for_timing $rules $run_dir/eco.spef
report_corner_slack eco
report_stage_slack eco
write_margins $run_dir/reports/eco.margins
set root_pin [get_pins [$root_inst getName]/Y]
report_checks -path_delay max -through $root_pin -corner ss -digits 1 > $run_dir/reports/eco.root_paths
report_checks -path_delay min -through $root_pin -corner ff -digits 1 >> $run_dir/reports/eco.root_paths

# No repair is planned. The paths through the new cells keep hundreds of ps
# at SS and tens at FF, and the rerouted neighbours move the released
# figures by under 1 ps. A change that leaves negative slack stops the
# stage, so that a repair of the new cells and nets is added then.
foreach corner {ss ff} side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if {$worst < 0.0} {
    error "eco: [string toupper $corner] $side slack is $worst ps after the change, and needs a repair"
  }
}

set drc 0
if {[file exists $run_dir/reports/eco_drc.rpt]} {
  set in [open $run_dir/reports/eco_drc.rpt]
  set drc [regexp -all -line {^violation type} [read $in]]
  close $in
}
set out [open $run_dir/reports/eco.summary w]
puts $out [format "logic_cells_added  %d" [llength $added]]
puts $out [format "fill_removed       %d" [llength $removed]]
puts $out [format "fill_added         %d" $fill_added]
puts $out [format "nets_touched       %d" [llength $touched]]
puts $out [format "router_drc         %d" $drc]
puts $out [format "unrouted_nets      %d" [llength $unrouted]]
puts $out [format "antenna_routed     %d" $antennas_routed]
close $out
