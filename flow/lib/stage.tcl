# ============================================================================
# stage.tcl : settings, saving and reports shared by the stages
# ============================================================================

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc save_stage {stage} {
  set dir $::run_dir
  file mkdir $dir
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set out [open $dir/reports/$stage.runtime w]
  puts $out [format "%s %.1f s" $stage $seconds]
  close $out
  puts [format "stage %s saved in %s after %.1f s" $stage $dir $seconds]
}

proc report_stage_timing {stage} {
  set file $::run_dir/reports/$stage.timing
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} \
    -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "timing of stage $stage:"
  report_tns -digits 1
  report_wns -digits 1
}

proc report_stage_design {stage} {
  set file $::run_dir/reports/$stage.design
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      incr taps
      set std_area [expr {$std_area + $area}]
    } else {
      incr cells
      set std_area [expr {$std_area + $area}]
    }
  }
  set out [open $file w]
  puts $out [format "cells            %d" $cells]
  puts $out [format "taps             %d" $taps]
  puts $out [format "std_area_um2     %.1f" $std_area]
  puts $out [format "macro_area_um2   %.1f" $macro_area]
  puts $out [format "core_area_um2    %.1f" $core_area]
  puts $out [format "utilization_pct  %.1f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  close $out
  puts [format "stage %s: %d cells, %d taps, utilization %.1f%%" $stage $cells $taps \
    [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
}
