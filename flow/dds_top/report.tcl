# ============================================================================
# report.tcl : slack, clock and hold reports of the top's stages
# ============================================================================

# ----------------------------------------------------------------------------
# Slack by group
# ----------------------------------------------------------------------------
# Group of a path: the clock that captures, or the bounded crossings
proc path_group_of {path} {
  if {[$path is_path_delay]} { return "max_delay" }
  set clock [$path target_clk]
  if {$clock eq "NULL"} { return "unclocked" }
  return [get_name $clock]
}

proc value_or {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

# Worst slack, TNS and failing endpoints of each group at one corner (or at
# the worst of them with corner ""), setup with max and hold with min.
proc group_slack {side {corner ""}} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $side {*}$where -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group_of $path]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  foreach path [find_timing_paths -path_delay $side {*}$where -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set group [path_group_of $path]
    dict set total $group [expr {[value_or $total $group 0.0] + [sta::time_sta_ui [$path slack]]}]
    dict incr failing $group
  }
  set rows {}
  foreach group [lsort [dict keys $worst]] {
    lappend rows [list $group [dict get $worst $group] [value_or $total $group 0.0] \
                    [value_or $failing $group 0]]
  }
  return $rows
}

proc write_group_table {file rows} {
  set out [open $file w]
  puts $out [format "%-11s  %12s  %10s  %12s  %8s" group "worst (ps)" "wns (ps)" "tns (ps)" failing]
  foreach row $rows {
    lassign $row group slack total count
    puts $out [format "%-11s  %12.1f  %10.1f  %12.1f  %8d" $group $slack [expr {min(0.0, $slack)}] \
      $total $count]
  }
  close $out
}

# Setup at SS and hold at FF, one table each, as STAGE.setup and STAGE.hold
proc report_stage_slack {stage} {
  write_group_table $::run_dir/reports/$stage.setup [group_slack max ss]
  write_group_table $::run_dir/reports/$stage.hold [group_slack min ff]
  foreach side {setup hold} {
    puts "$stage $side:"
    set in [open $::run_dir/reports/$stage.$side]
    puts -nonewline [read $in]
    close $in
  }
}

# Worst and total slack of each side at each corner, as STAGE.corners
proc report_corner_slack {stage} {
  set out [open $::run_dir/reports/$stage.corners w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $out [format "%-3s %-6s worst %8.1f ps   tns %10.1f ps" [string toupper $corner] $check $worst $total]
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of a rising clock edge at a pin at one corner, read
# from report_arrival as the sign-off helper reads it.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Liberty tables of one timing type on a pin: {index values} pairs, rise only
proc liberty_tables {file pin type} {
  set in [open $file]
  set text [read $in]
  close $in
  set templates [dict create]
  foreach {- name body} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
      dict set templates $name [split [string map {" " ""} $index] ,]
    }
  }
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} { return {} }
  set start [lindex $found 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\n\s*(pin|bus)\s*\(} $text next]} { set end [lindex $next 0] }
  set body [string range $text $start $end]
  set starts [lmap found [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body] { lindex $found 0 }]
  lappend starts [string length $body]
  set tables {}
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set timing [string range $body [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    if {![regexp "timing_type\\s*:\\s*$type\\s*;" $timing]} { continue }
    if {![regexp {cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $timing -> template table]} { continue }
    regexp {values\s*\(\s*"([^"]*)"} $table -> values
    set values [split [string map {" " ""} $values] ,]
    set index [value_or $templates $template {0}]
    regexp {index_1\s*\(\s*"([^"]*)"} $table -> index
    if {[llength $values] == 1} { set index {0} }
    lappend tables [list $index $values]
  }
  return $tables
}

# Value of a one-dimensional table at x, linear between its points
proc table_at {index values x} {
  if {[llength $values] == 1} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Clock tree delay inside the partition, {min max}, as its view gives it at a
# clock slew
proc view_insertion {file slew} {
  set result {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set tables [liberty_tables $file core_clk $type]
    if {![llength $tables]} { return {} }
    lassign [lindex $tables 0] index values
    lappend result [table_at $index $values $slew]
  }
  return $result
}

proc mean_of {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival at each kind of sink of a clock at one corner: the top's registers,
# the clock gates, the profile SRAMs and the partitions' registers (pin
# arrival plus the view's delay inside). Each arrival is midway between early
# and late, as the sign-off helper takes it. Returns {kind {count mean min
# max}} and, for partitions, their pin arrivals.
proc sink_arrivals {clock corner {view ""}} {
  set found [dict create]
  set pins [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    set times [clock_arrival $pin $clock $corner]
    if {![llength $times]} { continue }
    set at [mean_of $times]
    if {$cell eq "dds_channel"} {
      set kind partition
      dict set pins [get_full_name $pin] $at
      set slew [get_property $pin slew_max_rise]
      set inside [expr {$view eq "" ? {} : [view_insertion $view $slew]}]
      if {[llength $inside]} { set at [expr {$at + [mean_of $inside]}] }
    } elseif {[string match fakeram* $cell]} {
      set kind sram
    } elseif {[string match ICG* $cell]} {
      set kind gate
    } else {
      set kind register
    }
    dict lappend found $kind $at
  }
  set summary [dict create]
  dict for {kind times} $found {
    set times [lsort -real $times]
    dict set summary $kind [list [llength $times] [mean_of $times] [lindex $times 0] [lindex $times end]]
  }
  return [list $summary $pins]
}

# Table of the tree at both corners, as STAGE.tree
proc report_stage_tree {stage views} {
  set out [open $::run_dir/reports/$stage.tree w]
  puts $out [format "%-10s  %-6s  %-10s  %6s  %10s  %10s  %10s  %10s" \
    clock corner sinks count "mean (ps)" "min (ps)" "max (ps)" "spread"]
  foreach clock {core_clk fabric_clk} {
    foreach corner {ss ff} {
      lassign [sink_arrivals $clock $corner [value_or $views $corner ""]] summary pins
      foreach kind {register partition sram gate} {
        if {![dict exists $summary $kind]} { continue }
        lassign [dict get $summary $kind] count mean low high
        puts $out [format "%-10s  %-6s  %-10s  %6d  %10.1f  %10.1f  %10.1f  %10.1f" \
          $clock $corner $kind $count $mean $low $high [expr {$high - $low}]]
      }
      dict for {pin at} $pins {
        puts $out [format "%-10s  %-6s  %-10s  %6s  %10.1f" $clock $corner $pin pin $at]
      }
    }
  }
  close $out
  set in [open $::run_dir/reports/$stage.tree]
  puts -nonewline [read $in]
  close $in
}

# Mean arrival of each partition's registers less that of the top's, by
# partition and corner
proc partition_offsets {views} {
  set offsets [dict create]
  foreach corner {ss ff} {
    set view [dict get $views $corner]
    lassign [sink_arrivals core_clk $corner $view] summary pins
    set mean [lindex [dict get $summary register] 1]
    dict for {pin at} $pins {
      set inside [mean_of [view_insertion $view [get_property [get_pins $pin] slew_max_rise]]]
      dict set offsets [lindex [split $pin /] 0] $corner [expr {$at + $inside - $mean}]
    }
  }
  return $offsets
}

proc write_balance {file offsets changes} {
  set out [open $file w]
  puts $out [format "%-11s  %10s  %10s" partition "ss (ps)" "ff (ps)"]
  dict for {partition by_corner} $offsets {
    puts $out [format "%-11s  %10.1f  %10.1f" $partition [dict get $by_corner ss] [dict get $by_corner ff]]
  }
  puts $out "changes $changes"
  close $out
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Each corner reads the SPEF for itself, as sign-off times them one by one.
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Cells added by a step
# ----------------------------------------------------------------------------
proc instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}
