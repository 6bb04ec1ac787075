# ============================================================================
# top_scan.tcl : scan chains of the top, split by clock domain
# ============================================================================

# Needs scan.tcl, whose dead-cell sweep and net lookups it uses.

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
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]} { return "" }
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
# One path through a domain's flops that leaves the east edge along the
# lower half and comes back along the upper half, snaking across each slice
# of slice_width um. Dealing it out in turn gives every chain both ends at
# the east edge, next to the scan ports, and neighbours a few flops apart.
proc top_chain_order {flops slice_width} {
  set width [expr {round($slice_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set points {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend points [list $flop $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach leg [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
          direction {-1 1} {
    set keyed {}
    foreach point $leg {
      lassign $point flop x y
      set slice [expr {$direction * ($x / $width)}]
      lappend keyed [list $flop $slice [expr {($slice % 2) ? -$y : $y}]]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Splits the top's scan flops by clock domain, gives each domain a share of
# the chains (in proportion to its flops, or as shares gives them), and
# stitches each domain's chains by location with equal lengths within one
# flop. Chains take the ports scan_in[j] and scan_out[j], the first domain
# named the lowest j. Returns a list of {domain flops} per chain.
proc top_scan_stitch {chains clocks async_ports {slice_width 20.0} {shares {}}} {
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
  if {[llength $shares]} {
    if {[llength $shares] != [llength $clocks] || [tcl::mathop::+ {*}$shares] != $chains} {
      error "scan stitch: shares $shares do not split $chains chains among $clocks"
    }
    set given $shares
  }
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

  if {[info exists given]} { set shares $given }

  set chain_lists {}
  foreach clock $clocks share $shares {
    set flops [dict get $members $clock]
    set count [llength $flops]
    if {$count < $share} { error "scan stitch: $count flops on $clock for $share chains" }
    set order [top_chain_order $flops $slice_width]
    for {set j 0} {$j < $share} {incr j} {
      set chain {}
      for {set k $j} {$k < $count} {incr k $share} { lappend chain [lindex $order $k] }
      # No chain may end on a synchronizer's first stage.
      for {set k [expr {[llength $chain] - 1}]} {$k > 0} {incr k -1} {
        if {![top_sync_first_stage [lindex $chain $k] $clock $async_ports]} { break }
      }
      if {$k != [llength $chain] - 1} {
        set last [lindex $chain $k]
        set chain [concat [lreplace $chain $k $k] [list $last]]
      }
      lappend chain_lists [list $clock $chain]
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
