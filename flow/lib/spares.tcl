# ============================================================================
# spares.tcl : spare-cell groups and decoupling fill
# ============================================================================

set spare_prefix spare_

# Cells of one group, the tie that holds their inputs and the row of the
# group that takes them. Every cell is RVT: a later metal-only change is not
# expected to close a limiting path, and an LVT spare 25 um away loses more
# in wire than it gains. The flops are the chains' own scan flop, so that a
# used spare can be stitched into a chain.
set spare_mix {
  flop0     SDFHx1_ASAP7_75t_R   low    0
  flop1     SDFHx1_ASAP7_75t_R   low    0
  tie_low   TIELOx1_ASAP7_75t_R  {}     0
  tie_high  TIEHIx1_ASAP7_75t_R  {}     0
  nand0     NAND2x1_ASAP7_75t_R  high   1
  nand1     NAND2x1_ASAP7_75t_R  high   1
  nor0      NOR2x1_ASAP7_75t_R   low    1
  nor1      NOR2x1_ASAP7_75t_R   low    1
  aoi       AOI22x1_ASAP7_75t_R  high   1
  oai       OAI22x1_ASAP7_75t_R  low    1
  inv0      INVx1_ASAP7_75t_R    high   1
  inv1      INVx1_ASAP7_75t_R    high   1
  xor       XOR2x1_ASAP7_75t_R   low    1
  buf       BUFx2_ASAP7_75t_R    low    1
}

# Groups placed so far: name, label, clock net, centre in DBU
set spare_groups {}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Fixed cells, macros and blockages are obstacles. Placed logic is one only
# with "all": otherwise the legalizer moves it out of a group's sites
# afterwards.
proc spare_obstacles {{which fixed}} {
  set block  [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} { continue }
    if {$which ne "all" && $status ni {FIRM FIXED LOCKED COVER}} { continue }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # spans by row, keyed by the row's lower edge
  set core_y [[$block getCoreArea] yMin]
  set by_row {}
  foreach item $boxes {
    lassign $item x0 y0 x1 y1
    set first [expr {($y0 - $core_y) / $height}]
    set last  [expr {($y1 - $core_y - 1) / $height}]
    for {set k $first} {$k <= $last} {incr k} {
      dict lappend by_row [expr {$core_y + $k * $height}] [list $x0 $x1]
    }
  }
  set ::spare_taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    if {[dict exists $by_row [$box yMin]]} {
      foreach span [dict get $by_row [$box yMin]] {
        lassign $span x0 x1
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} { lappend spans $span }
      }
    }
    dict set ::spare_taken [$row getName] $spans
  }
}

proc spare_span_free {row x0 x1} {
  set box [$row getBBox]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} { return 0 }
  foreach span [dict get $::spare_taken [$row getName]] {
    lassign $span a b
    if {$a < $x1 && $b > $x0} { return 0 }
  }
  return 1
}

# Row pieces by their lower edge
proc spare_rows_at {y} {
  if {![info exists ::spare_row_index]} {
    set ::spare_row_index {}
    foreach row [[ord::get_db_block] getRows] {
      dict lappend ::spare_row_index [[$row getBBox] yMin] $row
    }
  }
  if {[dict exists $::spare_row_index $y]} { return [dict get $::spare_row_index $y] }
  return {}
}

# Lower-left corner of the nearest two-row slot of the given width, with
# both rows' pieces found, or an empty list
proc spare_find_slot {x y width} {
  set block  [ord::get_db_block]
  set row0   [lindex [$block getRows] 0]
  set site   [$row0 getSite]
  set pitch  [$site getWidth]
  set height [$site getHeight]
  set core   [$block getCoreArea]
  set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
  set best {}
  set best_cost 0
  for {set step 0} {$step < 40} {incr step} {
    foreach sign {1 -1} {
      if {$step == 0 && $sign < 0} { continue }
      set lower [expr {$base_y + $sign * $step * $height}]
      set cost_y [expr {abs($lower - $y)}]
      if {[llength $best] && $cost_y >= $best_cost} { continue }
      foreach bottom [spare_rows_at $lower] {
        foreach top [spare_rows_at [expr {$lower + $height}]] {
          set origin [[$bottom getBBox] xMin]
          set start [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
          for {set k 0} {$k < 800} {incr k} {
            set found {}
            foreach left [list [expr {$start + $k * $pitch}] [expr {$start - $k * $pitch}]] {
              set right [expr {$left + $width}]
              if {[spare_span_free $bottom $left $right] && [spare_span_free $top $left $right]} {
                set found $left
                break
              }
            }
            if {$found ne ""} {
              set cost [expr {abs($found - $x) + $cost_y}]
              if {![llength $best] || $cost < $best_cost} {
                set best [list $found $bottom $top]
                set best_cost $cost
              }
              break
            }
            if {[llength $best] && $k * $pitch + $cost_y >= $best_cost} { break }
          }
        }
      }
    }
  }
  return $best
}

# Placed cells by row, for the quiet slot search
proc spare_soft_cells {} {
  set block  [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set by_row {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set row [expr {$core_y + (([$box yMin] - $core_y) / $height) * $height}]
    dict lappend by_row $row [list [$box xMin] [$box xMax]]
  }
  set ::spare_soft {}
  dict for {row spans} $by_row {
    dict set ::spare_soft $row [lsort -integer -index 0 $spans]
  }
}

# Width of placed cells inside a span of one row
proc spare_overlap {row_y x0 x1} {
  if {![dict exists $::spare_soft $row_y]} { return 0 }
  set spans [dict get $::spare_soft $row_y]
  set last [lsearch -bisect -integer -index 0 $spans $x1]
  set covered 0
  for {set i $last} {$i >= 0} {incr i -1} {
    lassign [lindex $spans $i] a b
    if {$b <= $x0 && $a < $x0 - 10000} { break }
    set overlap [expr {min($b, $x1) - max($a, $x0)}]
    if {$overlap > 0} { incr covered $overlap }
  }
  return $covered
}

# Lower-left corner of the two-row slot within the reach (DBU) of the point
# that placed logic covers least, the nearer on a tie, so that a group
# displaces as little logic as it can. Falls back to the nearest slot.
proc spare_find_quiet_slot {x y width reach} {
  if {![info exists ::spare_soft]} { spare_soft_cells }
  set block  [ord::get_db_block]
  set site   [[lindex [$block getRows] 0] getSite]
  set pitch  [$site getWidth]
  set height [$site getHeight]
  set core   [$block getCoreArea]
  set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
  set rows   [expr {$reach / $height}]
  set best {}
  set best_cost 0
  for {set step -$rows} {$step <= $rows} {incr step} {
    set lower [expr {$base_y + $step * $height}]
    foreach bottom [spare_rows_at $lower] {
      foreach top [spare_rows_at [expr {$lower + $height}]] {
        set origin [[$bottom getBBox] xMin]
        set start [expr {$origin + (($x - $reach - $origin) / $pitch) * $pitch}]
        for {set left $start} {$left <= $x + $reach} {incr left [expr {2 * $pitch}]} {
          set right [expr {$left + $width}]
          if {![spare_span_free $bottom $left $right] || ![spare_span_free $top $left $right]} { continue }
          set distance [expr {abs($left - $x) + abs($lower - $y)}]
          set cost [expr {[spare_overlap $lower $left $right] + [spare_overlap [expr {$lower + $height}] $left $right] \
                          + $distance / 20}]
          if {![llength $best] || $cost < $best_cost} {
            set best [list $left $bottom $top]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {[llength $best]} { return $best }
  return [spare_find_slot $x $y $width]
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# Places a group with its centre as near the point (microns) as free sites
# allow, ties every input but the flops' clocks, hangs the flops on the
# clock net (a net, the name of a clock port whose tree takes them later,
# or "nearby" for the port of the registers around the group) and leaves
# the outputs open. The cells are FIRM, so that no
# legalization moves them, and the gates, ties and tie nets are dont-touch,
# so that no repair removes, resizes or buffers them. The flops stay free for
# the tree builder.
proc spare_group {label x y clock_net} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {![info exists ::spare_taken]} { spare_obstacles }
  set index [llength $::spare_groups]
  set group [format "%s%02d" $::spare_prefix $index]

  set widths {0 0}
  foreach {cell master_name tie row} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  if {[info exists ::spare_quiet_um]} {
    set slot [spare_find_quiet_slot [expr {$cx - $width / 2}] $cy $width [expr {round($::spare_quiet_um * $dbu)}]]
  } else {
    set slot [spare_find_slot [expr {$cx - $width / 2}] $cy $width]
  }
  if {![llength $slot]} { error "spares: no free slot for $group ($label) near $x $y" }
  lassign $slot left bottom top

  # "nearby": the clock of most of the five registers nearest to the group,
  # voted again once the tree stands
  if {$clock_net eq "nearby"} {
    set clock_net [spare_nearby_clock [expr {double($left + $width / 2) / $dbu}] \
                     [expr {double([[$top getBBox] yMin]) / $dbu}] 5]
    lappend ::spare_nearby $group
  }

  set low  [odb::dbNet_create $block ${group}_tied_low]
  set high [odb::dbNet_create $block ${group}_tied_high]
  set ties [dict create low $low high $high]
  set next [list $left $left]
  set rows [list $bottom $top]
  foreach {cell master_name tie row} $::spare_mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${group}_$cell]
    set piece [lindex $rows $row]
    $inst setOrient [$piece getOrient]
    $inst setLocation [lindex $next $row] [[$piece getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
    if {$master_name eq "TIELOx1_ASAP7_75t_R"} {
      [$inst findITerm L] connect $low
    } elseif {$master_name eq "TIEHIx1_ASAP7_75t_R"} {
      [$inst findITerm H] connect $high
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
      set pin [$inst findITerm [$mterm getName]]
      if {[$mterm getName] eq "CLK"} {
        if {[string match *dbNet* $clock_net]} { $pin connect $clock_net }
      } else {
        $pin connect [dict get $ties $tie]
      }
    }
  }
  foreach span [list [list $bottom [lindex $next 0]] [list $top [lindex $next 1]]] {
    lassign $span row right
    dict lappend ::spare_taken [$row getName] [list $left $right]
  }

  set centre_x [expr {$left + $width / 2}]
  set centre_y [[$top getBBox] yMin]
  set clock_name [expr {[string match *dbNet* $clock_net] ? [$clock_net getName] : $clock_net}]
  lappend ::spare_groups [list $group $label $clock_name $centre_x $centre_y]
  return $group
}

# Groups of a saved database, from the cells' names: the centre of each
# group's cells and the clock net of its first flop
proc spare_load_groups {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp "^(${::spare_prefix}\\d+)_" [$inst getName] -> group]} { continue }
    set box [$inst getBBox]
    dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::spare_groups {}
  foreach group [lsort [dict keys $boxes]] {
    set x0 {}
    set y0 {}
    set x1 {}
    set y1 {}
    foreach box [dict get $boxes $group] {
      lappend x0 [lindex $box 0]
      lappend y0 [lindex $box 1]
      lappend x1 [lindex $box 2]
      lappend y1 [lindex $box 3]
    }
    set x [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2}]
    set net [[[$block findInst ${group}_flop0] findITerm CLK] getNet]
    lappend ::spare_groups [list $group - [expr {$net eq "NULL" ? "-" : [$net getName]}] $x $y]
  }
}

# Clock port at the root of a clock net, traced up through tree buffers,
# inverters and clock gates
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Whether a clock gate lies between a clock net and its port
proc spare_clock_gated {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
      set input [$inst findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  return 1
}

# Hangs the flops of the groups that wait for a tree on the leaf net of the
# nearest register of their domain that a tree buffer drives with no clock
# gate above it, once the tree stands. A clock gate is no register here,
# because its clock net sits above the leaves. The tree is then the one that the
# design alone gives, and the spares share the arrival of the registers
# around them and run whatever the gates' enables do.
proc spare_hang_flops {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} { continue }
    if {[string match $::spare_prefix* [$inst getName]]} { continue }
    if {[$master findMTerm GCLK] ne "NULL"} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set net [$clock getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || ![regexp {^BUF} [$driver getName]]} { continue }
    if {[spare_clock_gated $net]} { continue }
    set box [$inst getBBox]
    dict lappend leaves [spare_clock_root $net] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
  # Where two domains share an area, the vote taken at placement can turn
  # once the tree and its repairs have moved the registers, so the groups
  # that follow the registers around them are voted again here.
  set hung 0
  set voted {}
  foreach group $::spare_groups {
    lassign $group name label clock x y
    if {[info exists ::spare_nearby] && $name in $::spare_nearby} {
      set dbu [$block getDbUnitsPerMicron]
      set clock [spare_nearby_clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 5]
      lset group 2 $clock
    }
    lappend voted $group
    if {[$block findBTerm $clock] eq "NULL"} { continue }
    if {[[[$block findInst ${name}_flop0] findITerm CLK] getNet] ne "NULL"} { continue }
    if {![dict exists $leaves $clock]} { error "spares: no leaf net of $clock for $name" }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach flop {flop0 flop1} {
      [[$block findInst ${name}_$flop] findITerm CLK] connect $best
      incr hung
    }
  }
  set ::spare_groups $voted
  return $hung
}

# Keeps the groups' gates, ties and tie nets from every repair.
proc spare_protect {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} { continue }
    if {[[$inst getMaster] isSequential]} { continue }
    $inst setDoNotTouch 1
    incr count
  }
  foreach net [$block getNets] {
    if {[string match $::spare_prefix*_tied_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Reach of the groups
# ----------------------------------------------------------------------------
# Logic cells: every placed standard cell that is not a tap, fill, decap or
# spare
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {[string match $::spare_prefix* [$inst getName]]} { continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    lappend cells $inst
  }
  return $cells
}

# Straight distance (DBU) from each logic cell to the nearest group centre,
# as a list of {distance x y}
proc spare_reach {} {
  set reach {}
  foreach inst [spare_logic_cells] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach group $::spare_groups {
      lassign $group name label net gx gy
      set distance [expr {round(hypot($x - $gx, $y - $gy))}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    lappend reach [list $nearest $x $y]
  }
  return $reach
}

# Adds groups where logic lies beyond the reach (microns): each new group
# goes to the centre of the uncovered cells around the farthest one.
proc spare_cover {reach_um clock_net {limit 12}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bound [expr {round($reach_um * $dbu)}]
  set added 0
  while {$added < $limit} {
    set far [lsort -integer -decreasing -index 0 [spare_reach]]
    lassign [lindex $far 0] distance fx fy
    if {$distance <= $bound} { break }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach item $far {
      lassign $item d x y
      if {$d <= $bound} { break }
      if {hypot($x - $fx, $y - $fy) > $bound} { continue }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    spare_group cover [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}] $clock_net
    incr added
  }
  return $added
}

# Centres (DBU) of the placed standard cells whose names match one of the
# patterns and none of the exclusions
proc spare_points {patterns {exclusions {}}} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set taken 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set taken 1 }
    }
    foreach pattern $exclusions {
      if {[string match $pattern $name]} { set taken 0 }
    }
    if {!$taken} { continue }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} { error "spares: no cell matches $patterns" }
  return $points
}

# Splits the points into equal parts along the longer side of their extent
# and returns the centre of each part in microns, or with "snap" the point
# of the part nearest its centre.
proc spare_part_centres {points parts {snap ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  set centres {}
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $slice {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / [llength $slice]}]
    set mean_y [expr {$sum_y / [llength $slice]}]
    if {$snap ne "snap"} {
      lappend centres [list [expr {$mean_x / $dbu}] [expr {$mean_y / $dbu}]]
      continue
    }

    # The cell nearest the mean, so that a spread part gets its group beside
    # its own logic and not in the space between
    set nearest {}
    set nearest_distance 0
    foreach point $slice {
      set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    lappend centres [list [expr {double([lindex $nearest 0]) / $dbu}] [expr {double([lindex $nearest 1]) / $dbu}]]
  }
  return $centres
}

# Clock port of most of the registers nearest to a point (microns)
proc spare_nearby_clock {x y count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set px [expr {$x * $dbu}]
  set py [expr {$y * $dbu}]
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} { continue }
    if {[string match $::spare_prefix* [$inst getName]]} { continue }
    if {[$master findMTerm GCLK] ne "NULL"} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py)}]
    lappend ranked [list $distance $inst]
  }
  set votes {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    dict incr votes [spare_clock_root [[[lindex $item 1] findITerm CLK] getNet]]
  }
  set best ""
  dict for {port number} $votes {
    if {$best eq "" || $number > [dict get $votes $best]} { set best $port }
  }
  if {$best eq ""} { error "spares: no register with a clock near $x $y" }
  return $best
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc spare_write_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} { continue }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  set logic_area 0.0
  foreach inst [spare_logic_cells] {
    set master [$inst getMaster]
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set reach [lsort -integer -decreasing -index 0 [spare_reach]]
  set out [open $file w]
  puts $out [format "groups            %d" [llength $::spare_groups]]
  puts $out [format "cells             %d" $cells]
  puts $out [format "area_um2          %.2f" $area]
  puts $out [format "logic_area_um2    %.1f" $logic_area]
  puts $out [format "share_pct         %.2f" [expr {100.0 * $area / ($area + $logic_area)}]]
  puts $out [format "farthest_um       %.1f" [expr {double([lindex $reach 0 0]) / $dbu}]]
  foreach group $::spare_groups {
    lassign $group name label net x y
    puts $out [format "group %-10s %-24s %-22s %8.2f %8.2f" $name $label $net \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
  puts [format "spares: %d groups, %d cells, %.1f um2 (%.2f%% of the logic), farthest logic cell %.1f um" \
    [llength $::spare_groups] $cells $area [expr {100.0 * $area / ($area + $logic_area)}] \
    [expr {double([lindex $reach 0 0]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Decoupling fill
# ----------------------------------------------------------------------------
# Free sites take decoupling cells ahead of plain filler, and each gap takes
# cells of the threshold of its neighbours, so both flavours are given.
proc decap_fill {} {
  set masters {}
  foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
}

# Count and area of the decoupling cells
proc decap_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DECAP* [$master getName]]} { continue }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set out [open $file w]
  puts $out [format "decap_cells     %d" $count]
  puts $out [format "decap_area_um2  %.1f" $area]
  close $out
  puts [format "decap: %d cells, %.1f um2" $count $area]
}
