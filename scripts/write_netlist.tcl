# ============================================================================
# write_netlist.tcl : Verilog netlists of a layout stage
# ============================================================================

read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)

# Netlist without physical-only cells
# Written where STAGE_LOGIC_NETLIST names a file. Masters with no signal pin
# (taps, fill and decaps) carry no logic, so their instances are left out.
# Tie cells drive a net and stay.
proc physical_only_masters {} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend found [$master getName]
      }
    }
  }
  return $found
}

if {[info exists ::env(STAGE_LOGIC_NETLIST)] && $::env(STAGE_LOGIC_NETLIST) ne ""} {
  set physical_only [physical_only_masters]
  set dropped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical_only} {
      dict incr dropped $name
    }
  }

  write_verilog -remove_cells $physical_only $::env(STAGE_LOGIC_NETLIST)

  foreach name [lsort [dict keys $dropped]] {
    puts [format "write_netlist: left out %7d %s" [dict get $dropped $name] $name]
  }
  puts [format "write_netlist: %d instances of %d physical-only masters left out of %s" \
    [tcl::mathop::+ 0 {*}[dict values $dropped]] [dict size $dropped] $::env(STAGE_LOGIC_NETLIST)]
}
