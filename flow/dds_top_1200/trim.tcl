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
extract_for_timing $rules $run_dir/trim_start.spef
report_stage_slack trim_start

# ----------------------------------------------------------------------------
# Hold buffers of the hop inputs
# ----------------------------------------------------------------------------
# Hold repair pads in whole buffers against estimated wires, and on the hop
# inputs the routed design keeps up to 8 ps more hold than the repair's
# margin, which costs as much setup where these paths have least room. Each
# hold buffer between a hop pin and its register takes the buffer that
# leaves the most setup slack at SS while hold keeps 8 ps at both corners,
# 2 ps more than release 2.0.1's hop inputs kept at sign-off. Here FF hold
# reads within 0.5 ps of sign-off's, while setup reads up to 17 ps high,
# because sign-off picks the SS reference register at SS alone.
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
# Only the resized buffers may move. Their nets lose their wires and are
# routed again, and the fill is placed again around them.
if {[llength $resized]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach item $resized { [lindex $item 0] setPlacementStatus PLACED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  global_route -start_incremental
  foreach item $resized {
    foreach iterm [[lindex $item 0] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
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
puts $out [format "resized_buffers   %d" [llength $resized]]
puts $out [format "router_drc        %d" $drc]
puts $out [format "unrouted_nets     %d" [llength $unrouted]]
foreach item $resized {
  lassign $item buffer start best
  puts $out [format "%-16s %-20s -> %s" [$buffer getName] $start $best]
}
close $out

save_stage trim

extract_for_timing $rules $run_dir/trim.spef
report_stage_slack trim
report_corner_slack trim
report_stage_design trim
