# ============================================================================
# flat_timing.tcl : setup or hold across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set check [flat_setting FLAT_CHECK]
if {$check ni {setup hold}} { error "flat_timing: FLAT_CHECK must be setup or hold, not $check" }
set side [expr {$check eq "setup" ? "max" : "min"}]

set unannotated [unannotated_loaded $out_dir/annotation.rpt]

# ----------------------------------------------------------------------------
# Slack by group
# ----------------------------------------------------------------------------
# Group of a path: the capturing clock, or max_delay for the bounded crossings
proc group_of {path} {
  if {[$path is_path_delay]} { return max_delay }
  set clock [$path target_clk]
  if {$clock eq "NULL"} { return unclocked }
  return [get_name $clock]
}

# Worst path of each group, {slack start end}
set worst [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  set group [group_of $path]
  set slack [get_property $path slack]
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

set total [dict map {group slack} $worst { expr {0.0} }]
set failing [dict map {group slack} $worst { expr {0} }]
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                -slack_max 0] {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  set group [group_of $path]
  dict set total $group [expr {[dict get $total $group] + $slack}]
  dict incr failing $group
}

# ----------------------------------------------------------------------------
# Paths by level
# ----------------------------------------------------------------------------
set registers [dict create]
foreach cell [all_registers -cells] {
  dict lappend registers [level_of [get_full_name $cell]] $cell
}
set top_registers [dict get $registers top]

# Paths inside each partition copy and each way across its edge, as
# {from to options}, with the top's registers and ports apart
set spans {}
foreach partition $partitions {
  set inputs [get_pins -filter "direction == input" $partition/*]
  set outputs [get_pins -filter "direction == output" $partition/*]
  set own [dict get $registers $partition]
  lappend spans [list $partition $partition [list -from $own -to $own]]
  lappend spans [list top $partition [list -from $top_registers -through $inputs]]
  lappend spans [list $partition top [list -through $outputs -to $top_registers]]
  lappend spans [list port $partition [list -from [all_inputs] -through $inputs]]
  lappend spans [list $partition port [list -through $outputs -to [all_outputs]]]
}

set fields {slew cap input_pins}
set report [open $out_dir/levels.rpt w]
set worst_span [dict create]
foreach span $spans {
  lassign $span from to where
  set worst_path {}
  foreach path [find_timing_paths -path_delay $side {*}$where -group_path_count 1 -endpoint_path_count 1] {
    if {![llength $worst_path] || [get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  if {![llength $worst_path]} continue
  dict set worst_span "$from $to" [list [get_property $worst_path slack] [group_of $worst_path] \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
  with_output_to_variable text {
    report_checks -path_delay $side {*}$where -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields $fields -digits 1
  }
  puts $report "==== $from to $to ====\n$text"
}
close $report

report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $out_dir/paths.rpt

# Summary, one fact a line, closed by "end" so that a cut file shows
set out [open $out_dir/timing.summary w]
puts $out "session $mode $corner $check"
puts $out "partitions [join $partitions]"
puts $out "unannotated [llength $unannotated]"
foreach {clock pin} [budget_references] {
  puts $out "reference $clock $pin"
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack start end
  puts $out [format "group %s worst %.2f tns %.2f failing %d from %s to %s" $group $slack \
    [dict get $total $group] [dict get $failing $group] $start $end]
}
foreach key [dict keys $worst_span] {
  lassign [dict get $worst_span $key] slack group start end
  puts $out [format "paths %s %s worst %.2f group %s from %s to %s" {*}$key $slack $group $start $end]
}
puts $out "end"
close $out
