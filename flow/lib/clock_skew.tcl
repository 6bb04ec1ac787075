# ============================================================================
# clock_skew.tcl : clock arrival at the registers of both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set unannotated [unannotated_loaded $out_dir/annotation.rpt]

# Latency of a rising edge at a pin, midway between early and late as the
# sign-off helper takes it, or "" where the clock does not reach the pin
proc clock_latency {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2.0 - $edge}]
}

set summary [open $out_dir/skew.summary w]
set arrivals [open $out_dir/arrivals.tsv w]
puts $summary "session $mode $corner"
puts $summary "partitions [join $partitions]"
puts $summary "unannotated [llength $unannotated]"
puts $arrivals "clock\tlevel\tkind\tpin\tlatency_ps"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  puts $summary [format "clock %s period %.1f" $name [get_property $clock period]]

  # Register and SRAM clock pins by level
  set latencies [dict create]
  set unreached 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set latency [clock_latency $pin $name $edge]
    if {$latency eq ""} {
      incr unreached
      continue
    }
    set kind [expr {[get_property [get_property $pin instance] is_memory] ? "sram" : "register"}]
    set level [level_of $pin_name]
    dict lappend latencies "$level $kind" $latency
    puts $arrivals [format "%s\t%s\t%s\t%s\t%.2f" $name $level $kind $pin_name $latency]
  }
  puts $summary "unreached $name $unreached"
  foreach key [lsort [dict keys $latencies]] {
    set values [lsort -real [dict get $latencies $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format "sinks %s %s count %d min %.2f max %.2f mean %.2f" $name $key [llength $values] \
      [lindex $values 0] [lindex $values end] $mean]
  }

  # The partition's clock port carries the clock's name.
  foreach partition $partitions {
    set pin [get_pins -quiet $partition/$name]
    if {![llength $pin]} continue
    set latency [clock_latency $pin $name $edge]
    if {$latency ne ""} { puts $summary [format "port %s %s latency %.2f" $name $partition $latency] }
  }
}
puts $summary "end"
close $arrivals
close $summary
