# ============================================================================
# scan.tcl : scan flop swap, stitch by location and chain lists
# ============================================================================

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return SDF$edge$size$flavour
  }
  return ""
}

proc scan_cells {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc term_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# dbInst::swapMaster refuses masters with other pins, so each flop is rebuilt
# under its own name with the same connections and place.
proc scan_swap {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set failed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} {
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
      lappend failed "[$inst getName] ($name)"
      continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [term_net $inst $pin]
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    $flop setOrient $orient
    $flop setLocation [lindex $location 0] [lindex $location 1]
    if {$status ne "NONE"} {
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  puts "scan swap: $swapped flops rebuilt as scan flops"
  if {[llength $failed]} {
    error "scan swap: no scan twin for [llength $failed] cells: [lrange $failed 0 9]"
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one band of flops as a U: up its west half and down its east half,
# in slices of two rows that snake, so that both ends of the chain lie at the
# south edge, next to the scan ports.
proc scan_band_order {flops slice} {
  set points {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend points [list $flop $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]
  set order {}
  foreach side [list $west $east] direction {1 -1} {
    set keyed {}
    foreach point $side {
      lassign $point flop x y
      set row [expr {$direction * ($y / $slice)}]
      set across [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $flop $row $across]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# A first synchronizer stage feeds another flop of the same pattern directly.
proc sync_first_stage {flop pattern} {
  if {![string match $pattern [$flop getName]]} {
    return 0
  }
  set net [term_net $flop QN]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set reader [$iterm getInst]
    if {$reader ne $flop && [[$iterm getMTerm] getName] eq "D"
        && [string match $pattern [$reader getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch {chains {sync_pattern *sync*}} {
  set block [ord::get_db_block]
  set flops [scan_cells]
  set count [llength $flops]
  if {$count < $chains} {
    error "scan stitch: $count scan flops for $chains chains"
  }

  # bands across the core, equal counts within one flop
  set by_x {}
  foreach flop $flops {
    lappend by_x [list $flop [lindex [inst_centre $flop] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set slice [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set start 0
  set chain_lists {}
  for {set j 0} {$j < $chains} {incr j} {
    set size [expr {$count / $chains + ($j < $count % $chains ? 1 : 0)}]
    set band {}
    foreach item [lrange $by_x $start [expr {$start + $size - 1}]] {
      lappend band [lindex $item 0]
    }
    incr start $size
    set order [scan_band_order $band $slice]
    if {[sync_first_stage [lindex $order end] $sync_pattern]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chain_lists $order
  }

  # connections
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set enable [[$block findBTerm scan_en] getNet]
  for {set j 0} {$j < $chains} {incr j} {
    set in_term [$block findBTerm "scan_in\[$j\]"]
    set out_term [$block findBTerm "scan_out\[$j\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan stitch: no port scan_in\[$j\] or scan_out\[$j\]"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$j\]"]
      $in_term connect $previous
    }
    foreach flop [lindex $chain_lists $j] {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set previous [term_net $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The port held a constant: its drivers go, and a buffer takes the tail.
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_drop_dead $driver
      }
    }
    set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$j"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $out_net
    lassign [inst_centre [lindex $chain_lists $j end]] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
  }
  global_connect
  puts "scan stitch: $count flops in $chains chains"
  return $chain_lists
}

# Removes a cell whose outputs drive nothing, and so on up its inputs.
proc scan_drop_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        scan_drop_dead $driver
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------
# Follows each chain through the netlist as it stands, buffers and inverters
# that repair put in included, and writes the flops in shift order.
proc scan_next {net} {
  set found {}
  set inversions 0
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier]} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item net parity
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [regexp {^SDF} $master]} {
          lappend found [list $inst $parity]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next_frontier [list [term_net $inst Y] $parity]
        } elseif {[regexp {^INV} $master]} {
          lappend next_frontier [list [term_net $inst Y] [expr {1 - $parity}]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list $bterm $parity]
        }
      }
    }
    set frontier {}
    foreach item $next_frontier {
      if {[lindex $item 0] ne "NULL"} {
        lappend frontier $item
      }
    }
  }
  return $found
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc scan_write_chains {file chains} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "\{\n  \"flop_output\": \"QN\",\n  \"chains\": \["
  for {set j 0} {$j < $chains} {incr j} {
    set net [[$block findBTerm "scan_in\[$j\]"] getNet]
    set names {}
    set links {}
    set end ""
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        close $out
        error "scan chain $j: [llength $next] successors after [llength $names] flops"
      }
      lassign [lindex $next 0] object parity
      lappend links $parity
      if {[$object getName] eq "scan_out\[$j\]"} {
        set end [$object getName]
        break
      }
      lappend names [$object getName]
      set net [term_net $object QN]
    }
    puts $out "    \{\"index\": $j, \"scan_in\": [json_string scan_in\[$j\]],\
               \"scan_out\": [json_string $end], \"length\": [llength $names],"
    puts $out "     \"link_inversions\": \[[join $links {, }]\],"
    set quoted {}
    foreach name $names {
      lappend quoted [json_string [string map {\\ ""} $name]]
    }
    puts $out "     \"flops\": \[\n      [join $quoted ",\n      "]\n     \]\}[expr {$j < $chains - 1 ? "," : ""}]"
  }
  puts $out "  \]\n\}"
  close $out
  puts "scan chains written to $file"
}
