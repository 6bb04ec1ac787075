# ============================================================================
# trim.tcl : hold buffers of the hop inputs on extracted wires
# ============================================================================

set from_stage route
set corners {ss ff}
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl
source flow/lib/spares.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
# The SDC picks the reference register of the port budgets when it is read,
# so it is read again on extracted wires, as sign-off reads it. Read on the
# unextracted database, it put the hop inputs' FF hold 12 ps high.
proc extracted_timing {rules spef} {
  extract_for_timing $rules $spef
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
}
extracted_timing $rules $run_dir/trim_start.spef
report_stage_slack trim_start

# ----------------------------------------------------------------------------
# Hold buffers of the hop inputs
# ----------------------------------------------------------------------------
# Hold repair pads in whole buffers against estimated wires and an estimated
# tree, so on extracted wires a hop input can keep about 15 ps more hold than
# the repair's margin, which costs as much setup where these paths have least
# room, or fall a buffer short of it. A hold buffer between a hop pin and its register
# is removed where hold keeps 8 ps at both corners without it, and each
# one left takes the buffer that leaves the most setup slack at SS within
# the same margin. 8 ps is 2 ps more than release 2.0.1's hop inputs kept at
# sign-off.
# The registers are the loads of their early clock net, spares aside.
set hold_margin 8.0
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

set hop_registers {}
foreach iterm [[$block findNet hop_clock_lead_net] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match $spare_prefix* [$inst getName]]} {
    lappend hop_registers $inst
  }
}
if {[llength $hop_registers] != 10} {
  error "trim: [llength $hop_registers] hop registers on hop_clock_lead_net, 10 expected"
}

# Hold buffers of one load each in the register's input cone, up to the pin
proc hold_buffers {register} {
  set found {}
  set front [list [[$register findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} { continue }
        if {[string match hold* [$driver getName]] && [llength [$net getITerms]] == 2} {
          lappend found $driver
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set front $next
  }
  return $found
}

# Delay of a buffer at its min arrival, either edge
proc buffer_min_delay {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  return [expr {max($rise, $fall)}]
}

# Removal, nearest the register first. The merged net has no extracted wire
# until it is routed again, so 1 ps is kept for it.
set removed {}
set merged_pins {}
foreach register $hop_registers {
  set end [get_pins [$register getName]/D]
  foreach buffer [hold_buffers $register] {
    set name [$buffer getName]
    set hold_without [expr {[get_property $end slack_min] - [buffer_min_delay $name]}]
    if {$hold_without < $hold_margin + 1.0} { continue }
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    lappend removed [list $name [[$buffer getMaster] getName]]
    remove_buffers $name
    lappend merged_pins {*}$loads
  }
}
puts "trim: [llength $removed] hold buffers of the hop inputs removed"

# Padding
# A small change of the placement can leave an input one buffer short of
# the margin on extracted wires, and this stage then gets it one more, at
# most two, beside its register. The resizing below trades each against
# setup as for the rest.
set padded {}
set dbu [$block getDbUnitsPerMicron]
foreach register $hop_registers {
  set end [get_pins [$register getName]/D]
  for {set added 0} {$added < 2 && [get_property $end slack_min] < $hold_margin} {incr added} {
    set box [$register getBBox]
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name hold_trim -net_name hold_trim
    set buffer [[[$register findITerm D] getNet] getITerms]
    set buffer [lsearch -inline -all -not -exact [lmap iterm $buffer { $iterm getInst }] $register]
    if {[llength $buffer] != 1 || [llength [$block getInsts]] != $before + 1} {
      error "trim: no buffer inserted before [$register getName]/D"
    }
    lappend padded [lindex $buffer 0]
  }
}
puts "trim: [llength $padded] hold buffers of the hop inputs added"

# Profile SRAM inputs
# Sign-off reads up to about 10 ps less hold than this stage at the inputs of
# a profile SRAM, whose clock comes down long leaf nets and whose view is
# typical only (-3.2 ps there for +6.4 ps here on one write data pin). These
# inputs keep over 400 ps of setup, so each one below 15 ps of hold gets a
# buffer beside the SRAM.
set sram_margin 15.0
set sram_padded 0
foreach inst [$block getInsts] {
  if {![string match *u_profile.u_macro [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $sram_margin} { continue }
    set box [$iterm getBBox]
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name hold_sram -net_name hold_sram
    set buffer [lsearch -inline -all -not -exact [lmap driver [[$iterm getNet] getITerms] { $driver getInst }] $inst]
    if {[llength $buffer] != 1 || [llength [$block getInsts]] != $before + 1} {
      error "trim: no buffer inserted before [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend padded [lindex $buffer 0]
    incr sram_padded
  }
}
puts "trim: $sram_padded hold buffers of the profile SRAM inputs added"

set resized {}
foreach register $hop_registers {
  set end [get_pins [$register getName]/D]
  foreach buffer [hold_buffers $register] {
    set name [$buffer getName]
    set start [[$buffer getMaster] getName]
    set best $start
    set best_setup [get_property $end slack_max]
    foreach cell $trim_cells {
      replace_cell $name $cell
      if {[get_property $end slack_min] >= $hold_margin && [get_property $end slack_max] > $best_setup + 0.5} {
        set best $cell
        set best_setup [get_property $end slack_max]
      }
    }
    replace_cell $name $best
    if {$best ne $start} { lappend resized [list $buffer $start $best] }
  }
}
puts "trim: [llength $resized] hold buffers of the hop inputs resized"

# ----------------------------------------------------------------------------
# Legalization, fill and routing
# ----------------------------------------------------------------------------
# Only the resized buffers may move. Their nets and the nets merged by a
# removal lose their wires and are routed again, and the fill is placed
# again around them.
set rerouted {}
foreach load $merged_pins {
  lassign $load inst pin
  lappend rerouted [[[$block findInst $inst] findITerm $pin] getNet]
}
foreach buffer [concat [lmap item $resized { lindex $item 0 }] $padded] {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend rerouted $net }
  }
}
if {[llength $rerouted]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach item $resized { [lindex $item 0] setPlacementStatus PLACED }
  foreach buffer $padded { $buffer setPlacementStatus PLACED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  global_route -start_incremental
  foreach net [lsort -unique $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $run_dir/reports/trim_congestion.rpt
  detailed_route -output_drc $run_dir/reports/trim_drc_first.rpt -droute_end_iter 64 -verbose 1

  decap_fill
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
drt::check_drc -output_file $run_dir/reports/trim_drc.rpt
set drc 0
if {[file exists $run_dir/reports/trim_drc.rpt]} {
  set in [open $run_dir/reports/trim_drc.rpt]
  set drc [regexp -all -line {^violation type} [read $in]]
  close $in
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

set out [open $run_dir/reports/trim.unrouted w]
puts $out "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 99] { puts $out $name }
close $out

set out [open $run_dir/reports/trim.summary w]
puts $out [format "removed_buffers   %d" [llength $removed]]
puts $out [format "resized_buffers   %d" [llength $resized]]
puts $out [format "added_buffers     %d" [llength $padded]]
puts $out [format "router_drc        %d" $drc]
puts $out [format "unrouted_nets     %d" [llength $unrouted]]
foreach item $removed {
  lassign $item name start
  puts $out [format "%-16s %-20s -> removed" $name $start]
}
foreach item $resized {
  lassign $item buffer start best
  puts $out [format "%-16s %-20s -> %s" [$buffer getName] $start $best]
}
foreach buffer $padded {
  puts $out [format "%-16s %-20s -> added" [$buffer getName] [[$buffer getMaster] getName]]
}
close $out

save_stage trim

extracted_timing $rules $run_dir/trim.spef
report_stage_slack trim

set out [open $run_dir/reports/trim.summary a]
foreach register $hop_registers {
  set end [get_pins [$register getName]/D]
  puts $out [format "%-36s setup %6.1f ps  hold %6.1f ps  hold buffers %d" [$register getName] \
    [get_property $end slack_max] [get_property $end slack_min] [llength [hold_buffers $register]]]
}
close $out
report_corner_slack trim
report_stage_design trim
