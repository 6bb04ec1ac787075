# ============================================================================
# cts.tcl : clock trees, timing repair and legalization of the top
# ============================================================================

set from_stage place
set corners {ss ff}
# The tree is built against ideal clocks, and the SDC is read again once it
# stands.
set ::clock_tree_built 0
source flow/dds_top/setup.tcl
source flow/dds_top/report.tcl

set block [ord::get_db_block]
set views [dict create ss $channel_lib ff [dict get $channel_libs ff]]

# Repairs leave alone the nets that neighbours could throw, over the
# partitions above all: sign-off has no crosstalk limit, and at the top
# these cures took thousands of buffers.
set_signoff_parts -noise_cures 0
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
# Partition balance
# ----------------------------------------------------------------------------
# The tree builder meets the late end of each partition's view
# (max_clock_tree_path), which leaves the partition's registers about 20 ps
# early on the mean at SS. A buffer in front of a partition's clock pin
# moves it back, and is kept while it brings that partition nearer to the
# mean of the top's registers. Each buffer is fixed, so that no repair
# takes it out.
proc partition_offsets {views} {
  set offsets [dict create]
  foreach corner {ss ff} {
    lassign [sink_arrivals core_clk $corner [dict get $views $corner]] summary pins
    set mean [lindex [dict get $summary register] 1]
    dict for {pin at} $pins {
      set view [dict get $views $corner]
      set inside [mean_of [view_insertion $view [get_property [get_pins $pin] slew_max_rise]]]
      dict set offsets [lindex [split $pin /] 0] $corner [expr {$at + $inside - $mean}]
    }
  }
  return $offsets
}

set balance_cell BUFx2_ASAP7_75t_L
set balance_buffers 0
set offsets [partition_offsets $views]
for {set round 0} {$round < 3} {incr round} {
  set added {}
  dict for {partition by_corner} $offsets {
    if {[dict get $by_corner ss] > -8.0} { continue }
    set pin [$block findITerm $partition/core_clk]
    lassign [[$pin getBBox] ll] x y
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $partition/core_clk] \
                  -buffer_name ${partition}_clock_balance \
                  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 4.0}]]]
    if {$buffer eq ""} { error "cts: no balance buffer in front of $partition" }
    lappend added [list $partition $buffer]
  }
  if {![llength $added]} { break }
  detailed_placement
  estimate_parasitics -placement
  set before $offsets
  set offsets [partition_offsets $views]
  foreach item $added {
    lassign $item partition buffer
    set old [dict get $before $partition ss]
    set new [dict get $offsets $partition ss]
    if {abs($new) < abs($old)} {
      set_dont_touch $buffer
      incr balance_buffers
    } else {
      remove_buffers $buffer
      dict set offsets $partition ss 0.0
    }
  }
}
set out [open $run_dir/reports/cts.balance w]
puts $out [format "%-11s  %10s  %10s" partition "ss (ps)" "ff (ps)"]
dict for {partition by_corner} $offsets {
  puts $out [format "%-11s  %10.1f  %10.1f" $partition [dict get $by_corner ss] [dict get $by_corner ff]]
}
puts $out "balance buffers $balance_buffers"
close $out

report_stage_tree cts_balanced $views
report_stage_slack cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design -case_ports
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
puts $out [format "tree_cells   %d" [expr {$after_tree - $before_tree}]]
puts $out [format "setup_cells  %d" [expr {$after_setup - $after_tree}]]
puts $out [format "hold_cells   %d" [expr {$after_hold - $after_setup}]]
close $out

save_stage cts
