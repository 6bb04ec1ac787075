# ============================================================================
# flat_design.tcl : top and partition copies linked for one corner
# ============================================================================

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_design: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "flat_design: missing file $path" }
  return $path
}

# One corner a session, as sign-off times them
set corner  [flat_setting FLAT_CORNER]
set mode    [flat_setting FLAT_MODE]
set out_dir [flat_setting FLAT_OUT]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [flat_setting FLAT_LIBS_$corner] { read_liberty [readable $lib] }
foreach lef [flat_setting FLAT_LEFS] { read_lef [readable $lef] }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The hierarchy is kept, so that each copy of the partition can take the
# partition's SPEF under its own instance name.
read_verilog [readable [flat_setting CHANNEL_NETLIST]]
read_verilog [readable [flat_setting TOP_NETLIST]]
link_design -hier dds_top

# Partition copies are the hierarchical instances of the top
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0} { lappend partitions $name }
}
set partitions [lsort $partitions]
if {![llength $partitions]} { error "flat_design: the top holds no partition instance" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set top_spef     [readable [flat_setting TOP_SPEF_$corner]]
set channel_spef [readable [flat_setting CHANNEL_SPEF_$corner]]
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $channel_spef
}

proc file_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# A net through a partition pin is timed from two SPEF segments, the top's
# and the copy's. A missing segment leaves a bare wire that
# report_parasitic_annotation does not see, so each pin that is connected on
# a side must be named by that side's SPEF.
proc missing_edge_segments {} {
  set inside [dict create]
  foreach {- port} [regexp -all -inline -line {^\*P (\S+) } [file_text $::channel_spef]] {
    dict set inside $port 1
  }
  set top_text [file_text $::top_spef]
  set missing {}
  foreach partition $::partitions {
    set key $partition
    regexp -line "^\\*(\\d+) [string map {. \\.} $partition]\$" $top_text -> index
    if {[info exists index]} { set key "\\*$index" }
    set outside [dict create]
    foreach {- port} [regexp -all -inline -line "^\\*I $key:(\\S+) " $top_text] { dict set outside $port 1 }
    foreach pin [get_pins $partition/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $partition/] end]
      with_output_to_variable text { report_net $name }
      set joined [lmap {- leaf} [regexp -all -inline -line {^ (\S+) (?:input|output) (?:\(|port)} $text] { set leaf }]
      set connected_inside [expr {[llength [lsearch -all -glob $joined $partition/*]] > 0}]
      set connected_outside [expr {[llength [lsearch -all -not -glob $joined $partition/*]] > 0}]
      if {$connected_inside && ![dict exists $inside $port]} { lappend missing "$name (partition side)" }
      if {$connected_outside && ![dict exists $outside $port]} { lappend missing "$name (top side)" }
    }
    unset -nocomplain index
  }
  return $missing
}

# Drivers without parasitics, left out where nothing loads the net (an
# unread port or an adder's spare carry)
proc unannotated_loaded {file} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {}
  set out [open $file w]
  puts -nonewline $out $text
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports -quiet $pin] }
    if {![llength $object]} { error "flat_design: unannotated driver $pin is neither pin nor port" }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
      puts $out "on no net: $pin"
      continue
    }
    with_output_to_variable net_text { report_net [get_full_name $net] }
    if {![regexp {Number of loads:\s*(\d+)} $net_text -> loads]} {
      error "flat_design: no load count for the net of $pin"
    }
    if {$loads > 0} {
      lappend found $pin
      puts $out "loaded and unannotated: $pin ($loads loads)"
    }
  }
  foreach segment [missing_edge_segments] {
    lappend found $segment
    puts $out "no SPEF segment: $segment"
  }
  close $out
  return $found
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Level of a pin or port name: a partition copy or the top
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::partitions} { return $head }
  return top
}

# The top's port budgets count from the mean clock arrival at its own
# registers, as sign-off times the top with the partitions as macros. Flat,
# the partitions' registers would join that mean and move every budget, so
# the reference register is chosen here from the top's registers alone.
# Arrivals are midway between early and late, as the budgets define them.
proc top_budget_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[level_of $name] ne "top"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell liberty_cell]
    if {[get_property $master is_macro] || [get_property $master is_memory] ||
        [get_property $master is_clock_gate]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "flat_design: no clock arrival at $name" }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} { error "flat_design: $clock reaches no register of the top" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap {name time} $arrivals {
    list $name [expr {abs($time - $mean)}] }]] 0 0]
  dict set ::budget_means [get_name [get_clocks $clock]] [list $mean [dict size $arrivals] $nearest]
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}

# The SDC's at_mean_arrival gives way to the proc above once the SDC has
# sourced its budget helper.
proc use_top_reference {args} {
  proc ::at_mean_arrival {clock} { top_budget_reference $clock }
}

# The SDC is read after the tree, as sign-off reads it.
set ::clock_tree_built 1
set ::budget_means [dict create]
trace add execution source leave use_top_reference
read_sdc [readable [flat_setting FLAT_SDC]]
trace remove execution source leave use_top_reference
if {![dict size $::budget_means]} {
  error "flat_design: the SDC took no port budget from the top's registers"
}
set_propagated_clock [all_clocks]

# The partition's SDC is not read, so the 10% derate of its SRAMs, which
# have only a typical view, is set here.
foreach macro [flat_setting PARTITION_MACROS] {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Register that the port budgets of each clock count from
proc budget_references {} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $::budget_means $name]} {
      lassign [dict get $::budget_means $name] mean count pin
      lappend found $name [format "%s mean %.1f over %d registers" $pin $mean $count]
    }
  }
  return $found
}
