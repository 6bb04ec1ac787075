# ============================================================================
# grade_projection.tcl : release 1.1 slack by class at 0.833 ns
# ============================================================================

proc projection_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_projection: $name is not set"
  }
  return $::env($name)
}

set level [projection_setting PROJECTION_LEVEL]
set check [projection_setting PROJECTION_CHECK]
set out   [projection_setting PROJECTION_OUT]
if {$level ni {dds_top dds_channel}} { error "grade_projection: PROJECTION_LEVEL must be dds_top or dds_channel" }
if {$check ni {setup hold}} { error "grade_projection: PROJECTION_CHECK must be setup or hold" }
set side [expr {$check eq "setup" ? "max" : "min"}]

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib [projection_setting PROJECTION_LIBS] { read_liberty $lib }
read_db [projection_setting PROJECTION_DB]

# A placed database is timed on placement estimates, with ideal clocks
# where it has no tree yet.
set ideal [expr {[info exists ::env(PROJECTION_CLOCKS)] && $::env(PROJECTION_CLOCKS) eq "ideal"}]
if {[projection_setting PROJECTION_SPEF] eq "placement"} {
  source [projection_setting PROJECTION_RC]
  estimate_parasitics -placement
} else {
  read_spef [projection_setting PROJECTION_SPEF]
}
set ::clock_tree_built [expr {!$ideal}]
read_sdc [projection_setting PROJECTION_SDC]
if {!$ideal} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Setup lost at 0.833 ns
# ----------------------------------------------------------------------------
# A path loses the period change less whatever its own budget gives back.
# Periods are 1/1.1 GHz and 1/1.2 GHz, so the change is 75.8 ps, where the
# constraints' rounded 909 and 833 ps give 76.0 ps.
set loss_fixed   75.8
set loss_hop     27.4
set loss_sample  41.6
set loss_scaled  59.1
set loss_grade   15.8
# Core ready's crossing goes from the 909 ps bound of release 1.1 to the
# grade's 416 ps.
set loss_half_period [expr {909 - 416.0}]

# The grade's own layouts are measured with their own constraints, so no
# class loses anything there.
set measured [expr {[info exists ::env(PROJECTION_LOSSES)] && $::env(PROJECTION_LOSSES) eq "none"}]
if {$measured} {
  foreach name {loss_fixed loss_hop loss_sample loss_scaled loss_grade loss_half_period} { set $name 0.0 }
}

# ----------------------------------------------------------------------------
# Worst path of a query
# ----------------------------------------------------------------------------
# Worst path of each group that the query reaches, as a dict of
# {slack start end}. Bounded crossings form the group max_delay.
proc worst_by_group {args} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $::side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set group [expr {[$path is_path_delay] ? "max_delay" : [get_name [$path target_clk]]}]
    set slack [get_property $path slack]
    if {[dict exists $found $group] && [lindex [dict get $found $group] 0] <= $slack} continue
    dict set found $group [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $found
}

# Worst of two results of worst_by_group, group by group
proc worst_of {first second} {
  dict for {group worst} $second {
    if {![dict exists $first $group] || [lindex $worst 0] < [lindex [dict get $first $group] 0]} {
      dict set first $group $worst
    }
  }
  return $first
}

set rows {}
proc row {class group worst loss} {
  if {$::check eq "hold"} { set loss 0.0 }
  if {$worst eq ""} {
    lappend ::rows [list $class $group - $loss - "no path" - -]
    return
  }
  lassign $worst slack start end
  set projected [expr {$slack - $loss}]
  lappend ::rows [list $class $group [format %.1f $slack] $loss [format %.1f $projected] \
    [expr {$projected < 0 ? "fails" : "passes"}] $start $end]
}

# Row of one group of a query, or "no path"
proc group_row {class found group loss} {
  row $class $group [expr {[dict exists $found $group] ? [dict get $found $group] : ""}] $loss
}

# Enable pins of the clock gates, which all_registers leaves out
proc clock_gate_enables {} {
  set found {}
  foreach pin [get_pins -quiet */ENA] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend found $pin }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Top classes
# ----------------------------------------------------------------------------
proc top_classes {} {
  set partitions [get_cells -filter "ref_name == dds_channel" *]
  set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
  set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
  set core_registers {}
  foreach cell [all_registers -cells -clock core_clk] {
    if {[get_property $cell ref_name] ne "dds_channel"} { lappend core_registers $cell }
  }
  set fabric_registers [all_registers -cells -clock fabric_clk]
  set hop_inputs [get_ports {hop_strobe hop_profile[*] hop_phase_reset}]
  set ahb_inputs {}
  foreach port [get_ports -filter "direction == input" ahb_*] {
    if {[get_full_name $port] ne "ahb_hresetn"} { lappend ahb_inputs $port }
  }

  # Registers and profile SRAMs
  set found [worst_by_group -from $core_registers -to $core_registers]
  group_row "register to register" $found core_clk $::loss_fixed
  set found [worst_by_group -from $fabric_registers -to $fabric_registers]
  group_row "register to register" $found fabric_clk 0.0
  set found [worst_by_group -to [clock_gate_enables]]
  group_row "clock gate enables" $found core_clk $::loss_fixed
  group_row "clock gate enables" $found fabric_clk 0.0

  # Hop/sync and sample ports
  set found [worst_by_group -from $hop_inputs]
  group_row "hop inputs" $found core_clk $::loss_hop
  set found [worst_by_group -to [get_ports hop_ack]]
  group_row "hop_ack output" $found core_clk $::loss_hop
  set found [worst_by_group -to [get_ports mix*]]
  group_row "sample outputs" $found core_clk $::loss_sample

  # AHB ports
  set found [worst_by_group -from $ahb_inputs]
  group_row "AHB inputs" $found fabric_clk 0.0
  set found [worst_by_group -to [get_ports -filter "direction == output" ahb_*]]
  group_row "AHB outputs" $found fabric_clk 0.0

  # Scan ports in func
  # Core chains lose the whole period change while their budget stays at
  # 200 ps, and are also projected with the budget scaled to 183.3 ps and
  # with the grade's 140 ps. The fabric chains keep their period.
  foreach {class options} [list \
      "scan inputs to top registers" [list -from [get_ports scan_in*] -to [concat $core_registers $fabric_registers]] \
      "scan inputs to partitions"    [list -from [get_ports scan_in*] -to $partition_inputs] \
      "scan outputs from top"        [list -from [concat $core_registers $fabric_registers] -to [get_ports scan_out*]] \
      "scan outputs from partitions" [list -through $partition_outputs -to [get_ports scan_out*]]] {
    set found [worst_by_group {*}$options]
    group_row $class $found core_clk $::loss_fixed
    if {$::check eq "setup" && !$::measured && [dict exists $found core_clk]} {
      group_row "$class, budget scaled to 183.3 ps" $found core_clk $::loss_scaled
      group_row "$class, grade's 140 ps budget" $found core_clk $::loss_grade
    }
    if {[dict exists $found fabric_clk]} { group_row $class $found fabric_clk 0.0 }
  }

  # Partition boundary, timed on the partition's view
  set found [worst_by_group -from $core_registers -to $partition_inputs]
  group_row "top to partition pins" $found core_clk $::loss_fixed
  set found [worst_by_group -through $partition_outputs -to $core_registers]
  group_row "partition pins to top" $found core_clk $::loss_fixed

  # Bounded crossings
  # The bound follows the period in the grade, so each loses the change.
  set found [worst_of [worst_by_group -from $core_registers -to [get_clocks fabric_clk]] \
               [worst_by_group -through $partition_outputs -to [get_clocks fabric_clk]]]
  group_row "crossings core to fabric" $found max_delay $::loss_fixed
  set found [worst_by_group -from $fabric_registers -to [get_clocks core_clk]]
  group_row "crossings fabric to core" $found max_delay $::loss_fixed
  set found [worst_by_group -from [get_ports ahb_hresetn] -to [get_clocks core_clk]]
  group_row "ahb_hresetn to core synchronizer" $found max_delay $::loss_fixed

  # Core reset and core ready
  set core_sync [get_pins {u_core_reset.u_sync.first_stage*/D}]
  set fabric_sync [get_pins {u_ahb.u_core_rst_n_sync.first_stage*/D}]
  set found [worst_by_group -from [get_ports core_rst_n] -to $fabric_sync]
  group_row "core_rst_n to the fabric synchronizer" $found max_delay $::loss_fixed
  set found [worst_by_group -from [get_ports core_rst_n] -to $core_sync]
  group_row "core_rst_n to the core synchronizer" $found max_delay $::loss_fixed
  set found [worst_by_group -from [get_cells {u_core_reset.core_ready*}] \
               -to [get_pins {u_ahb.u_core_ready_sync.first_stage*/D}]]
  group_row "core ready crossing, 416 ps" $found max_delay $::loss_half_period

  # Every endpoint, to show that no class is missing
  set found [worst_by_group]
  foreach group [lsort [dict keys $found]] { group_row "every endpoint" $found $group 0.0 }
}

# ----------------------------------------------------------------------------
# Partition classes
# ----------------------------------------------------------------------------
proc on_sram {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]}
}

# Kind of an internal path, by its ends
proc internal_kind {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  if {[on_sram $start]} { return "lane SRAM read" }
  if {[on_sram $end]} { return "lane SRAM address and write data" }
  if {[string match *_product.* $name]} { return "Horner product trees" }
  if {[string match *.u_sine.* $name] || [string match *.u_cosine.* $name]} {
    return "Horner sums, sign and rounding"
  }
  if {[regexp {^u_accumulator\.(partial_|quotient|remainder|fraction_|division_)} $name]} {
    return "accumulator remainder (restoring division)"
  }
  if {[string match u_accumulator.g_offset* $name]} { return "accumulator lane offsets" }
  if {[string match u_accumulator.* $name]} { return "accumulator phase and residue loop" }
  if {[string match *u_lane_phase.* $name]} { return "lane phase generator" }
  return "other registers (port, fold, address, output)"
}

proc partition_classes {} {
  set registers [all_registers -cells]
  set kinds [dict create]
  foreach path [find_timing_paths -path_delay $::side -from $registers -to $registers \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set kind [internal_kind $path]
    set slack [get_property $path slack]
    if {[dict exists $kinds $kind] && [lindex [dict get $kinds $kind] 0] <= $slack} continue
    dict set kinds $kind [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach kind [lsort [dict keys $kinds]] {
    row "internal: $kind" core_clk [dict get $kinds $kind] $::loss_fixed
  }
  set found [worst_by_group -to [clock_gate_enables]]
  group_row "clock gate enables" $found core_clk $::loss_fixed

  # Ports, on the partition's own 450 ps budgets
  set functional_inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {![string match {scan_*} [get_full_name $port]] && [get_full_name $port] ne "core_clk"} {
      lappend functional_inputs $port
    }
  }
  set found [worst_by_group -from $functional_inputs]
  group_row "input ports" $found core_clk $::loss_fixed
  set found [worst_by_group -from [get_ports scan_in*]]
  group_row "scan_in ports" $found core_clk $::loss_fixed
  set found [worst_by_group -to [get_ports -filter "direction == output" {smp_* sts_*}]]
  group_row "output ports" $found core_clk $::loss_fixed
  set found [worst_by_group -to [get_ports scan_out*]]
  group_row "scan_out ports" $found core_clk $::loss_fixed

  set found [worst_by_group]
  foreach group [lsort [dict keys $found]] { group_row "every endpoint" $found $group 0.0 }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
if {$level eq "dds_top"} { top_classes } else { partition_classes }

set file [open $out w]
puts $file [join {class group slack_ps loss_ps projected_ps verdict startpoint endpoint} \t]
foreach entry $rows { puts $file [join $entry \t] }
close $file
puts "grade_projection: $level $check written to $out"
