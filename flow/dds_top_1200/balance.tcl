# ============================================================================
# balance.tcl : trunk and register tree balance of the grade's top
# ============================================================================

# Cells of the trunk, named by the clock stage
set trunk_patterns {clock_quarter* clock_branch* clock_middle* clock_run* clock_trunk_root* clock_balance*}

proc trunk_cell {name} {
  foreach pattern $::trunk_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# First cell of the trunk: the partitions' pin walked back through trunk
# cells
proc trunk_head {} {
  set block [ord::get_db_block]
  set partition ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dds_channel"} { set partition $inst }
  }
  if {$partition eq ""} { error "balance: no partition" }
  set net [[$partition findITerm core_clk] getNet]
  set head ""
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![trunk_cell [$driver getName]]} { break }
    set head $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$head eq ""} { error "balance: no trunk ahead of the partitions' clock pins" }
  return $head
}

# First cell of the register tree: the trunk head's neighbour on the net
# that feeds it. Where the tree builder left several, one buffer goes in
# ahead of them all.
proc register_head {} {
  set trunk [trunk_head]
  set net [[$trunk findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} { error "balance: the trunk has no register tree beside it" }
  if {[llength $loads] == 1} {
    return [[ord::get_db_block] findInst [lindex [split [get_full_name [lindex $loads 0]] /] 0]]
  }
  lassign [$trunk getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
              -buffer_name clock_register_root -net_name clock_register_root_net]
  set_dont_touch $root
  return [[ord::get_db_block] findInst [get_name $root]]
}

# One delay buffer ahead of a head cell, beside it
proc delay_ahead {head} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$head getLocation] x y
  set name [$head getName]
  unset_dont_touch [get_cells $name]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
                -buffer_name clock_balance -net_name clock_balance_net]
  set_dont_touch [get_cells $name]
  set_dont_touch $buffer
  return $buffer
}

# Mean arrival of the partitions' registers less that of the top's at SS,
# on the parasitics at hand
proc partition_offset {views} {
  set offsets [partition_offsets $views]
  return [mean_of [lmap partition [dict keys $offsets] { dict get $offsets $partition ss }]]
}

# One step of the balance: a delay ahead of the register tree where the
# partitions come later, ahead of the trunk where they come earlier
proc balance_step {offset} {
  if {$offset > 0} {
    return [delay_ahead [register_head]]
  }
  return [delay_ahead [trunk_head]]
}
