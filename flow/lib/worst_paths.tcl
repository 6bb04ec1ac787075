# ============================================================================
# worst_paths.tcl : ten worst paths of one level, mode and corner
# ============================================================================

proc path_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst_paths: $name is not set"
  }
  return $::env($name)
}

set check   [path_setting PATHS_CHECK]
set out     [path_setting PATHS_OUT]
set_thread_count [path_setting PATHS_THREADS]
if {$check ni {setup hold}} { error "worst_paths: PATHS_CHECK must be setup or hold, not $check" }
set side [expr {$check eq "setup" ? "max" : "min"}]

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib [path_setting PATHS_LIBS] { read_liberty $lib }
read_db [path_setting PATHS_DB]
read_spef [path_setting PATHS_SPEF]
set ::clock_tree_built 1
read_sdc [path_setting PATHS_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc macro_kind {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} { return "" }
  set master [get_property [get_property $cell liberty_cell] name]
  if {[string match fakeram* $master]} { return SRAM }
  if {$master eq "dds_channel"} { return "partition pin" }
  return ""
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set kind [macro_kind $pin]
  if {$kind ne ""} { return $kind }
  return register
}

proc path_class {path} {
  if {[$path is_path_delay]} { return "crossing bound" }
  set from [end_kind [get_property $path startpoint]]
  set to [end_kind [get_property $path endpoint]]
  return "$from to $to"
}

# Clock arrival at a register's clock pin, midway between early and late, or
# "-" at a port
proc clock_arrival_at {pin} {
  if {[get_property $pin is_port]} { return - }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      set early [get_property $other arrival_min_rise]
      set late [get_property $other arrival_max_rise]
      if {$early ne "" && $late ne ""} { return [format %.1f [expr {($early + $late) / 2.0}]] }
    }
  }
  return -
}

# Clock arrival at both ends, the data delay from the start pin, and the
# cells on the data path with the repair's hold buffers among them
proc path_facts {path} {
  set points [get_property $path points]
  set launch [clock_arrival_at [get_property $path startpoint]]
  set capture [clock_arrival_at [get_property $path endpoint]]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set cells 0
  set hold_buffers 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    incr cells
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $name]} { incr hold_buffers }
  }
  return [list $launch $capture $data $cells $hold_buffers]
}

# ----------------------------------------------------------------------------
# Ten worst endpoints over every group
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]

set file [open $out w]
puts $file [join {rank slack_ps class group startpoint endpoint launch_clock_ps capture_clock_ps data_ps cells hold_buffers} \t]
set rank 0
foreach entry [lrange $ranked 0 9] {
  lassign $entry slack path
  set group [expr {[$path is_path_delay] ? "max_delay" : [get_name [$path target_clk]]}]
  lassign [path_facts $path] launch capture data cells hold_buffers
  puts $file [join [list [incr rank] [format %.1f $slack] [path_class $path] $group \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $launch $capture [format %.1f $data] $cells $hold_buffers] \t]
}
close $file

# Worst slack, total negative slack and failing endpoints of each group,
# with its worst path
set groups [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  set group [expr {[$path is_path_delay] ? "max_delay" : [get_name [$path target_clk]]}]
  dict set groups $group [list [get_property $path slack] 0.0 0 \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  set group [expr {[$path is_path_delay] ? "max_delay" : [get_name [$path target_clk]]}]
  lassign [dict get $groups $group] worst total failing start end
  dict set groups $group [list $worst [expr {$total + $slack}] [incr failing] $start $end]
}
set file [open [file rootname $out].groups w]
puts $file [join {group worst_ps tns_ps failing startpoint endpoint} \t]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] worst total failing start end
  puts $file [join [list $group [format %.1f $worst] [format %.1f $total] $failing $start $end] \t]
}
close $file

# Full report of the three worst, for the record
report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [file rootname $out].rpt
puts "worst_paths: $check written to $out"
