# ============================================================================
# write_logic_netlist.tcl : layout stage netlist without physical cells
# ============================================================================

read_db $::env(ODB)

# Cells without signal pins
# Taps, fill and decaps carry no logic and have no timing model, so they are
# left out of the logical netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)
puts "write_logic_netlist: [llength $physical_only] cells without signal pins left out"
