# ============================================================================
# handoff_sdc.tcl : constraints of one mode written as plain SDC
# ============================================================================

source [file join [file dirname [info script]] handoff_design.tcl]

set sdc       [handoff_readable [handoff_setting HANDOFF_SDC]]
set plain_sdc [handoff_setting HANDOFF_PLAIN_SDC]

# ----------------------------------------------------------------------------
# Commands as the constraints run them
# ----------------------------------------------------------------------------
# Only the constraint files' own calls are recorded, with their words
# substituted and expanded. Calls from inside a proc, such as the budget
# helper's, are left out.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_clock_sense set_sense set_propagated_clock set_ideal_network
  set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_driving_cell set_input_transition set_load set_fanout_load set_timing_derate
  set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_data_check set_max_time_borrow group_path
  set_max_transition set_max_capacitance set_max_fanout
  set_units set_operating_conditions set_wire_load_model set_wire_load_mode
}

set recorded {}
proc record_command {command op} {
  if {[info level] != $::record_level + 1} return
  for {set frame [expr {[info frame] - 1}]} {$frame > 0} {incr frame -1} {
    set where [info frame $frame]
    if {[dict get $where type] eq "source"} break
  }
  lappend ::recorded [list [file normalize [dict get $where file]] [dict get $where line] $command]
}

foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record_command
  }
}

# The SDC is sourced here rather than through read_sdc, so that the level of
# a call tells the files' own commands from the helper's.
set ::clock_tree_built 1
set record_level [info level]
source $sdc

foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace remove execution $command enter record_command
  }
}
if {![llength $recorded]} { error "handoff_sdc: $sdc ran no SDC command" }

# ----------------------------------------------------------------------------
# Objects as names
# ----------------------------------------------------------------------------
proc handle_kind {word} {
  if {[catch {llength $word} count] || $count == 0} { return "" }
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind]} { return "" }
    if {$kind ni $kinds} { lappend kinds $kind }
  }
  if {[llength $kinds] != 1} { error "handoff_sdc: mixed objects in one argument: $kinds" }
  return [lindex $kinds 0]
}

# Port names, whole buses as name[*]
proc port_patterns {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set buses [dict create]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} { dict lappend buses $base $name }
  }
  set patterns {}
  set done [dict create]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      if {[dict exists $done $base]} continue
      if {[llength [dict get $buses $base]] == [llength [get_ports -quiet "$base\[*\]"]]} {
        lappend patterns "$base\[*\]"
        dict set done $base 1
        continue
      }
    }
    lappend patterns $name
  }
  return $patterns
}

proc same_ports {ports others} {
  set names [lsort [lmap port $ports { get_full_name $port }]]
  set other_names [lsort [lmap port $others { get_full_name $port }]]
  return [expr {$names eq $other_names}]
}

# Names broken into lines of about 100 characters inside the braces
proc name_list {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 100} {
      lappend lines $line
      set line $name
    } elseif {$line eq ""} {
      set line $name
    } else {
      append line " $name"
    }
  }
  lappend lines $line
  return "\{[join $lines "\n    "]\}"
}

proc object_text {word kind} {
  switch $kind {
    Port {
      if {[same_ports $word [all_inputs]]} { return {[all_inputs]} }
      if {[same_ports $word [all_outputs]]} { return {[all_outputs]} }
      return "\[get_ports [name_list [port_patterns $word]]\]"
    }
    Pin      { return "\[get_pins [name_list [lsort -unique [lmap pin $word { get_full_name $pin }]]]\]" }
    Instance { return "\[get_cells [name_list [lsort -unique [lmap cell $word { get_full_name $cell }]]]\]" }
    Net      { return "\[get_nets [name_list [lsort -unique [lmap net $word { get_full_name $net }]]]\]" }
    Clock    { return "\[get_clocks [name_list [lsort -unique [lmap clock $word { get_name $clock }]]]\]" }
    LibertyCell {
      # One cell a corner, named across the libraries
      return "\[get_lib_cells [name_list [lsort -unique [lmap cell $word { string cat */ [get_name $cell] }]]]\]"
    }
    default { error "handoff_sdc: no SDC name for objects of kind $kind" }
  }
}

proc word_text {word} {
  set kind [handle_kind $word]
  if {$kind ne ""} { return [object_text $word $kind] }
  if {[regexp {^[-A-Za-z0-9_.:/*]+$} $word]} { return $word }
  return "\{$word\}"
}

# ----------------------------------------------------------------------------
# Budget reference points
# ----------------------------------------------------------------------------
# Clock arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

set references [dict create]
proc note_reference {command} {
  set clock_at [lsearch -exact $command -clock]
  set pin_at [lsearch -exact $command -reference_pin]
  if {$clock_at < 0 || $pin_at < 0} return
  set clock [lindex $command $clock_at+1]
  if {[handle_kind $clock] eq "Clock"} { set clock [get_name $clock] }
  set pin [lindex $command $pin_at+1]
  set key [list $clock [get_full_name $pin]]
  if {[dict exists $::references $key]} return
  set arrivals [lmap corner $::handoff_corners { pin_arrival $pin $clock $corner }]
  set means [lmap corner $::handoff_corners { mean_clock_arrival $clock $corner }]
  dict set ::references $key [list $arrivals $means]
}

foreach entry $recorded {
  set command [lindex $entry 2]
  if {[lindex $command 0] in {set_input_delay set_output_delay}} { note_reference $command }
}

proc reference_comment {command} {
  set clock_at [lsearch -exact $command -clock]
  set pin_at [lsearch -exact $command -reference_pin]
  if {$clock_at < 0} { return "# Counts from the clock edge at the port, with no reference pin" }
  set clock [lindex $command $clock_at+1]
  if {[handle_kind $clock] eq "Clock"} { set clock [get_name $clock] }
  if {$pin_at < 0} { return "# Counts from $clock at its source, with no reference pin" }
  set pin [get_full_name [lindex $command $pin_at+1]]
  lassign [dict get $::references [list $clock $pin]] arrivals
  return [format "# Counts from %s at %s (arrival %s ps at %s)" $clock $pin \
    [join [lmap time $arrivals { format %.1f $time }] /] [join $::handoff_corners /]]
}

# ----------------------------------------------------------------------------
# Titles and comments of the constraint files
# ----------------------------------------------------------------------------
# Ruled titles, and the comment block right above each line
set file_titles [dict create]
set file_comments [dict create]
proc scan_file {path} {
  if {[dict exists $::file_titles $path]} return
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set titles {}
  set comments [dict create]
  set block {}
  set rule {^#\s*-{20,}\s*$}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set text [string trim [lindex $lines $index]]
    if {[regexp $rule $text] && [regexp $rule [string trim [lindex $lines $index+2]]]} {
      lappend titles [expr {$index + 2}] [string trim [string range [string trim [lindex $lines $index+1]] 1 end]]
      incr index 2
      set block {}
      continue
    }
    if {[string match {#*} $text] && ![string match {#*=====*} $text]} {
      lappend block $text
      continue
    }
    if {$text ne "" && [llength $block]} { dict set comments [expr {$index + 1}] $block }
    set block {}
  }
  dict set ::file_titles $path $titles
  dict set ::file_comments $path $comments
}

proc title_at {path line} {
  set found ""
  foreach {title_line title} [dict get $::file_titles $path] {
    if {$title_line < $line} { set found $title }
  }
  return $found
}

proc ruled_title {title} {
  set rule "# [string repeat - 76]"
  return "$rule\n# $title\n$rule"
}

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------
set level  [handoff_setting HANDOFF_TOP]
set mode   [file rootname [file tail $sdc]]
set banner "# [string repeat = 76]"
set out [open $plain_sdc w]
puts $out $banner
puts $out "# [file tail $plain_sdc] : $level constraints in $mode mode, plain SDC"
puts $out $banner
puts $out ""
puts $out "# Written by flow/lib/handoff_sdc.tcl from constraints/$level/[file tail $sdc]"
puts $out "# on the routed netlist with its parasitics at SS, TT and FF. Units are ps"
puts $out "# and fF, those of the ASAP7 Liberty. Every value is literal, and no file"
puts $out "# is sourced."
puts $out ""

puts $out [ruled_title "Budget reference points"]
puts $out "# The port budgets count from the clock arrival at one register clock pin"
puts $out "# of each clock, the register nearest that clock's mean arrival at every"
puts $out "# corner. Arrivals are midway between early and late, for information."
puts $out "#"
set header [format "# %-10s  %-58s" Clock "Reference pin"]
foreach corner $handoff_corners { append header [format "  %7s" $corner] }
puts $out $header
dict for {key times} $references {
  lassign $key clock pin
  lassign $times arrivals means
  set line [format "# %-10s  %-58s" $clock $pin]
  foreach time $arrivals { append line [format "  %7.1f" $time] }
  puts $out $line
  set line [format "# %-10s  %-58s" "" "mean of the clock's registers"]
  foreach time $means { append line [format "  %7.1f" $time] }
  puts $out $line
}

# Propagated clocks after the last clock command
set last_clock -1
for {set index 0} {$index < [llength $recorded]} {incr index} {
  if {[lindex $recorded $index 2 0] in {create_clock create_generated_clock set_clock_uncertainty}} {
    set last_clock $index
  }
}
set propagated [lmap clock [all_clocks] { if {[$clock is_propagated]} { get_name $clock } else continue }]

set last_section ""
set commented [dict create]
for {set index 0} {$index < [llength $recorded]} {incr index} {
  lassign [lindex $recorded $index] path line command
  scan_file $path
  set section "[file tail $path] [title_at $path $line]"
  if {$section ne $last_section && [title_at $path $line] ne ""} {
    puts $out "\n[ruled_title [title_at $path $line]]"
  }
  set last_section $section

  set comments [dict get $file_comments $path]
  if {[dict exists $comments $line] && ![dict exists $commented "$path $line"]} {
    puts $out [join [dict get $comments $line] \n]
    dict set commented "$path $line" 1
  }
  if {[lindex $command 0] in {set_input_delay set_output_delay}} {
    puts $out [reference_comment $command]
  }
  puts $out [join [lmap word $command { word_text $word }]]

  if {$index == $last_clock && [llength $propagated]} {
    puts $out "# The clock trees are built, so the clocks are propagated."
    puts $out "set_propagated_clock [object_text [get_clocks $propagated] Clock]"
  }
}
close $out

puts "handoff_sdc: $plain_sdc from $sdc, [llength $recorded] commands"
dict for {key times} $references {
  lassign $key clock pin
  puts [format "handoff_sdc: %s counts from %s (%s ps at %s)" $clock $pin \
    [join [lmap time [lindex $times 0] { format %.1f $time }] /] [join $handoff_corners /]]
}
