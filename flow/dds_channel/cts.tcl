# ============================================================================
# cts.tcl : clock tree and timing repair at SS and FF
# ============================================================================

set from_stage        place
set corners           {SS FF}
set scan_enable_free  1
source flow/dds_channel/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# Each chain leaves through an AND with scan_en in place of the stitch's
# buffer, so that scan_out reads low in functional mode, as the RTL ties it.
# The chain lists of the placement stay true, since shift holds scan_en at 1.
set enable_net [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match scan_out_buffer_* [$inst getName]]} {
    continue
  }
  set tail [[$inst findITerm A] getNet]
  set port_net [[$inst findITerm Y] getNet]
  set location [$inst getLocation]
  set name [string map {buffer gate} [$inst getName]]
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block $gate_master $name]
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins leave core_clk while the tree is built. Each then gets a
# buffer of its own on the net two levels above the nearest leaf buffer, so
# that it is clocked about one level ahead of the registers around it: its
# inputs need fewer hold buffers, and its read path gains what the write path
# gives up. A bare pin on that net would load a whole branch.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# The skew limit keeps the tree from trading skew for slack, since the
# registers at the ports must stay within 45 ps of the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A tree net is free of gates if its drivers lead to the clock port through
# buffers alone.
proc ungated_clock_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set parent [net_driver $input]
  if {$registers && $parent ne "" && [ungated_clock_net $input]} {
    lappend leaves [list $inst [[$parent findITerm A] getNet]]
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"

set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst upper
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $upper]
    }
  }
  lassign $best distance inst upper
  $pin connect $upper
  lassign [$inst getLocation] leaf_x leaf_y
  set sram [[$pin getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
    -buffer_name sram_clock_buffer -net_name sram_clock \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]
  puts [format "cts: %s clocked from %s, beside %s" $sram [$upper getName] [$inst getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of the tree just built.
set ::clock_tree_built 1
read_stage_sdc
estimate_parasitics -placement
report_corner_timing cts_unrepaired

repair_timing -setup -setup_margin 10
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "cts: hold repair added $hold_buffers cells"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $run_dir/reports/cts.tree
set out [open $run_dir/reports/cts.hold_buffers w]
puts $out $hold_buffers
close $out
report_corner_timing cts
report_stage_design cts

save_stage cts
