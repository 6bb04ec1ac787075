# ============================================================================
# top_scan.tcl : scan chains of the top, split by clock domain
# ============================================================================

# Needs scan.tcl, whose band order, dead-cell sweep and net lookup it uses.

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc top_clock_root {inst {pin CLK}} {
  set net [term_net $inst $pin]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [term_net $driver CLK]
    } else {
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
  }
  return ""
}

# Driver of a net behind buffers and inverters: a flop, a port or "".
proc top_data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master isSequential]} { return $driver }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} { return "" }
    set net [term_net $driver A]
  }
  return ""
}

# A first synchronizer stage takes its data from another clock's flop or
# from an asynchronous port.
proc top_sync_first_stage {flop root async_ports} {
  if {[string match *first_stage* [$flop getName]]} { return 1 }
  set source [top_data_source [term_net $flop D]]
  if {$source eq ""} { return 0 }
  if {[string match *dbBTerm* $source]} {
    return [expr {[$source getName] in $async_ports}]
  }
  set other [top_clock_root $source]
  return [expr {$other ne "" && $other ne $root}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Splits the top's scan flops by clock domain, gives each domain a share of
# the chains in proportion to its flops, and stitches each domain's chains
# by location with equal lengths within one flop. Chains take the ports
# scan_in[j] and scan_out[j], the first domain named the lowest j. Returns a
# list of {domain flops} per chain.
proc top_scan_stitch {chains clocks async_ports} {
  set block [ord::get_db_block]

  set members [dict create]
  foreach clock $clocks { dict set members $clock {} }
  set stray {}
  foreach flop [scan_cells] {
    set root [top_clock_root $flop]
    if {[dict exists $members $root]} {
      dict lappend members $root $flop
    } else {
      lappend stray "[$flop getName] ($root)"
    }
  }
  if {[llength $stray]} {
    error "scan stitch: [llength $stray] flops on no named clock: [lrange $stray 0 9]"
  }

  # Share of the chains
  set total 0
  foreach clock $clocks { incr total [llength [dict get $members $clock]] }
  set shares {}
  set left $chains
  foreach clock $clocks {
    set count [llength [dict get $members $clock]]
    if {$clock eq [lindex $clocks end]} {
      set share $left
    } else {
      set share [expr {max(1, round(double($chains) * $count / $total))}]
      set share [expr {min($share, $left - ([llength $clocks] - [llength $shares] - 1))}]
    }
    lappend shares $share
    incr left -$share
  }

  set slice [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain_lists {}
  foreach clock $clocks share $shares {
    set flops [dict get $members $clock]
    set count [llength $flops]
    if {$count < $share} { error "scan stitch: $count flops on $clock for $share chains" }
    set by_x {}
    foreach flop $flops { lappend by_x [list $flop [lindex [inst_centre $flop] 0]] }
    set by_x [lsort -integer -index 1 $by_x]
    set start 0
    for {set j 0} {$j < $share} {incr j} {
      set size [expr {$count / $share + ($j < $count % $share ? 1 : 0)}]
      set band {}
      foreach item [lrange $by_x $start [expr {$start + $size - 1}]] {
        lappend band [lindex $item 0]
      }
      incr start $size
      set order [scan_band_order $band $slice]
      # No chain may end on a synchronizer's first stage.
      for {set k [expr {[llength $order] - 1}]} {$k > 0} {incr k -1} {
        if {![top_sync_first_stage [lindex $order $k] $clock $async_ports]} { break }
      }
      if {$k != [llength $order] - 1} {
        set last [lindex $order $k]
        set order [concat [lreplace $order $k $k] [list $last]]
      }
      lappend chain_lists [list $clock $order]
    }
    puts [format "scan stitch: %d flops on %s in %d chains" $count $clock $share]
  }

  # Connections
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set enable [[$block findBTerm scan_en] getNet]
  set j 0
  foreach item $chain_lists {
    lassign $item clock order
    set in_term  [$block findBTerm "scan_in\[$j\]"]
    set out_term [$block findBTerm "scan_out\[$j\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan stitch: no port scan_in\[$j\] or scan_out\[$j\]"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$j\]"]
      $in_term connect $previous
    }
    foreach flop $order {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set previous [term_net $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The port held a constant: its driver goes, and a buffer takes the tail.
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
    lassign [inst_centre [lindex $order end]] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
    incr j
  }
  global_connect
  return $chain_lists
}

# Chain index, clock and length of each of the top's chains, as JSON.
proc top_scan_write_domains {file chain_lists} {
  set out [open $file w]
  puts $out "\{\n  \"chains\": \["
  set j 0
  foreach item $chain_lists {
    lassign $item clock order
    set comma [expr {$j < [llength $chain_lists] - 1 ? "," : ""}]
    puts $out "    \{\"index\": $j, \"clock\": \"$clock\", \"length\": [llength $order]\}$comma"
    incr j
  }
  puts $out "  \]\n\}"
  close $out
}
