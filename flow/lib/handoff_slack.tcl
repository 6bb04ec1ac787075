# ============================================================================
# handoff_slack.tcl : worst slack of each clock under one SDC
# ============================================================================

source [file join [file dirname [info script]] handoff_design.tcl]

set sdc     [handoff_readable [handoff_setting HANDOFF_CHECK_SDC]]
set out_dir [handoff_setting HANDOFF_CHECK_OUT]
file mkdir $out_dir

# The SDC is read after the tree, as sign-off reads it. A plain SDC ignores
# the flag.
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
# Group of a path: the capturing clock, or max_delay for the bounded crossings
proc group_of {path} {
  if {[$path is_path_delay]} { return max_delay }
  set clock [$path target_clk]
  if {$clock eq "NULL"} { return unclocked }
  return [get_name $clock]
}

# Paths from the ports and to the ports are kept apart, so that a budget
# shows even where a register path is worse.
set spans [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]

set out [open $out_dir/slack.summary w]
puts $out "sdc $sdc"
foreach corner $handoff_corners {
  foreach side {max min} {
    foreach {span where} $spans {
      set worst [dict create]
      foreach path [find_timing_paths -scenes $corner -path_delay $side {*}$where \
                      -group_path_count 1 -endpoint_path_count 1] {
        set group [group_of $path]
        set slack [get_property $path slack]
        if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
          dict set worst $group [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
      foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] slack endpoint
        puts $out [format "slack %s %s %s %s %.3f %s" $corner $side $span $group $slack $endpoint]
      }
    }
  }
}
puts $out "end"
close $out

# The constraints as the timer holds them, for a line-by-line comparison
write_sdc -digits 6 $out_dir/held.sdc

puts "handoff_slack: $sdc timed, summary in $out_dir/slack.summary"
