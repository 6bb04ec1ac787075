# ============================================================================
# place.tcl : scan, placement and placed timing of the top
# ============================================================================

set from_stage pdn
source flow/dds_top/setup.tcl
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
source flow/dds_top/report.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap

# ----------------------------------------------------------------------------
# Registers at the pins
# ----------------------------------------------------------------------------
# Flop that a port feeds through at most two gates, or that drives a port
# through buffers.
proc port_flop {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set source [top_data_source $net]
    if {$source ne "" && ![string match *dbBTerm* $source]} { return $source }
    return ""
  }
  set front [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return ""
}

# Row piece that holds the point
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Spans of the cells already placed in a row, kept as anchoring goes on
proc row_cells {row} {
  set name [$row getName]
  if {[info exists ::row_taken($name)]} { return $::row_taken($name) }
  set box [$row getBBox]
  set taken {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} { continue }
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} { continue }
    lappend taken [list [$cell xMin] [$cell xMax]]
  }
  set ::row_taken($name) $taken
  return $taken
}

# Puts a flop on the free sites of the row nearest to x, and fixes it there
# for global placement.
proc anchor {inst row x} {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken [row_cells $row]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$start + $sign * $step * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} { continue }
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::row_taken([$row getName]) [list $left $right]
        return
      }
    }
  }
  error "anchor: no free site for [$inst getName] in [$row getName]"
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set anchored {}

# Hop registers against their pins on the west edge, within 290 ps of them
foreach bterm [$block getBTerms] {
  if {![string match hop_* [$bterm getName]]} { continue }
  set flop [port_flop $bterm]
  if {$flop eq ""} { error "place: no register at [$bterm getName]" }
  lassign [pin_centre $bterm] x y
  anchor $flop [row_at [$core xMin] $y] [$core xMin]
  lappend anchored $flop
}

# Output alignment registers in three rows along the south edge, each under
# its own pin, placed from west to east so that a tap only shifts its
# neighbours a little
set targets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^mix(\d)_(data\[(\d+)\]|valid)$} $name -> c field bit]} { continue }
  set flop [port_flop $bterm]
  if {$flop eq ""} { error "place: no register at $name" }
  if {$bit eq ""} { set bit 256 }
  lassign [pin_centre $bterm] x y
  lappend targets [list $flop [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {$bit % 3}]]
}
foreach target [lsort -integer -index 1 $targets] {
  lassign $target flop x lane
  set row_y [expr {[$core yMin] + $lane * $row_pitch}]
  anchor $flop [row_at [expr {max($x, [$core xMin])}] $row_y] $x
  lappend anchored $flop
}
puts "place: [llength $anchored] registers fixed at their pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set density [flow_setting PLACE_DENSITY 0.60]
global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# core_clk holds most of the flops, so it takes the lower chain numbers.
# The split is fixed at chains 0 to 5 on core_clk and 6 and 7 on
# fabric_clk, because the SDC times the scan ports by that list.
set chain_lists [top_scan_stitch 8 {core_clk fabric_clk} {core_rst_n ahb_hresetn} 20.0 {6 2}]
scan_write_chains $run_dir/reports/scan_chains.json 8
top_scan_write_domains $run_dir/reports/scan_domains.json $chain_lists

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off asks for a buffer (or an inverter) between every switching port
# and the logic. A port whose net meets a gate, a flop or a partition pin
# gets a BUFx2 at its pin, fixed so that no repair takes it out. The clock
# ports are left to the trees.
proc repeater {iterm} {
  return [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in {core_clk fabric_clk}} {
    continue
  }
  set others [$net getITerms]
  set bare 0
  foreach iterm $others {
    if {![repeater $iterm]} { set bare 1 }
  }
  if {!$bare} { continue }
  if {[$bterm getIoType] eq "OUTPUT" && [llength $others] > 1} {
    puts "place: $name also feeds logic inside, left without a port buffer"
    continue
  }
  lassign [pin_centre $bterm] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
                -buffer_name port_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  incr port_buffers
}
puts "place: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
# scan_en is held by case analysis in func, which leaves its net unbuffered:
# free it while the fanout is repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The registers at the pins stay fixed until the others are legal.
detailed_placement
foreach flop $anchored { $flop setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing at SS, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing place
report_stage_design place

# Worst and total slack by the clock that captures, the bounded crossings
# on their own
write_group_table $run_dir/reports/place.clocks [group_slack max]

save_stage place
