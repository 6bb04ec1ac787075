# ============================================================================
# floorplan.tcl : fixed outline, SRAM columns, taps, pins and grid
# ============================================================================

source flow/dds_channel/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The grade keeps release 1.1's outline: a 202.392 x 113.400 um die with a
# 1.08 um margin, which is 3708 sites by 412 rows of core. The starting
# utilization is whatever the faster netlist gives in it. Flops are counted
# at the size of their scan twins, which replace them before placement.
set margin     [expr {round(1.08 * $dbu)}]
set site_count 3708
set rows       412

set cell_area  0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set track      [expr {round(0.048 * $dbu)}]

set width  [expr {$site_count * $site_width}]
set height [expr {$rows * $row_height}]
if {($margin + $height) % $track} {
  error "floorplan: the core's top edge is off the M4 track grid"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {($core_x1 + $margin) / double($dbu)}] [expr {($core_y1 + $margin) / double($dbu)}]] \
  -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                   [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, start utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / (double($width) * $height)}]]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Lanes pair up around a shared pin strip: the even lane of a pair is
# mirrored (pins east), the odd one is not (pins west). Odd and even lanes
# of neighbouring pairs stand back to back, and lanes 0 and 7 are flush with
# the core's sides.
#
# Abutting SRAMs break the M4 spacing of 72 nm to wide metal between their
# obstructions, and the sine SRAM's rd_out[0] lies 48 nm above its lower
# edge. Back-to-back columns are therefore kept four sites apart, and the
# cosine SRAM stands three M4 tracks below the sine SRAM.
set sram_gap_x  0.216
set sram_gap_y  0.144
set half_gap_x  [expr {round($sram_gap_x / 2 * $dbu)}]
set gap_y       [expr {round($sram_gap_y * $dbu)}]
set pair_pitch [expr {$width / 4}]
set placed {}
foreach sram $srams {
  set name [$sram getName]
  # "cosine" holds "sin" too, so cos is looked for first
  if {![regexp {lane\D*?(\d+)} $name -> lane]} {
    error "floorplan: no lane in SRAM name $name"
  }
  if {[regexp -nocase {cos} $name]} {
    set function cos
  } elseif {[regexp -nocase {sin} $name]} {
    set function sin
  } else {
    error "floorplan: no sine or cosine in SRAM name $name"
  }
  if {[dict exists $placed $lane,$function]} {
    error "floorplan: two SRAMs for lane $lane $function"
  }
  dict set placed $lane,$function $name

  set master [$sram getMaster]
  set pair   [expr {$lane / 2}]
  if {$lane % 2 == 0} {
    set orient MY
    set x [expr {$core_x0 + $pair * $pair_pitch + ($pair > 0 ? $half_gap_x : 0)}]
  } else {
    set orient R0
    set x [expr {$core_x0 + ($pair + 1) * $pair_pitch - [$master getWidth] - ($pair < 3 ? $half_gap_x : 0)}]
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
  }
  if {$function eq "sin"} {
    set y [expr {$core_y1 - [$master getHeight]}]
  } else {
    set y [expr {$core_y1 - 2 * [$master getHeight] - $gap_y}]
  }
  $sram setOrient $orient
  $sram setLocation $x $y
  $sram setPlacementStatus FIRM
}
if {[dict size $placed] != 16} {
  error "floorplan: [dict size $placed] SRAMs found by lane and function, 16 expected"
}

# ----------------------------------------------------------------------------
# Halos and taps
# ----------------------------------------------------------------------------
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Rows between SRAMs are short, so each piece must hold its own tap (the
# endcaps are tap cells too).
set taps_at {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}
set short_rows 0
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    incr short_rows
  }
  set taps 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr taps
      }
    }
  }
  if {!$taps} {
    incr bare_rows
  }
}
puts "floorplan: [llength [$block getRows]] rows, $short_rows under 14 um, $bare_rows without a tap"
if {$bare_rows} {
  error "floorplan: $bare_rows rows without a tap"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the south edge, on M5 tracks. Profile, coefficient, control
# and clock pins sit at the centre, with the scan pins beside them, and each
# lane's samples run in bit order under its own column.
set track_offset [expr {round(0.012 * $dbu)}]

proc on_track {x} {
  global track track_offset
  return [expr {$track_offset + $track * round(double($x - $track_offset) / $track)}]
}

proc place_south {port x} {
  global dbu
  place_pin -pin_name $port -layer M5 -location [list [expr {$x / double($dbu)}] 0] \
    -force_to_die_boundary
}

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list $port 0]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $port $bit]
    }
  }
  set names {}
  foreach item [lsort -integer -index 1 $bits] {
    lappend names [lindex $item 0]
  }
  return $names
}

set centre {}
foreach port {scan_en scan_in rst_n ctl_run prof_load prof_phase_reset prof_ftw prof_num
              prof_mod prof_pow core_clk coef_we coef_addr coef_data sts_fraction_error
              smp_valid scan_out} {
  set centre [concat $centre [port_bits $port]]
}

set pin_pitch  [expr {3 * $track}]
set centre_x0  [on_track [expr {$core_x0 + $width / 2 - ([llength $centre] - 1) * $pin_pitch / 2}]]
set x $centre_x0
foreach port $centre {
  if {$port eq "core_clk"} {
    incr x $pin_pitch
  }
  place_south $port $x
  incr x $pin_pitch
  if {$port eq "core_clk"} {
    incr x $pin_pitch
  }
}
set centre_x1 [expr {$x - $pin_pitch}]

set samples  [port_bits smp_data]
set lanes    [expr {[llength $samples] / 32}]
set column   [expr {$width / double($lanes)}]
set clear    [expr {2 * $pin_pitch}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [expr {$core_x0 + $lane * $column + $pin_pitch}]
  set x1 [expr {$core_x0 + ($lane + 1) * $column - $pin_pitch}]
  if {$x1 > $centre_x0 - $clear && $x0 < $centre_x0} {
    set x1 [expr {$centre_x0 - $clear}]
  }
  if {$x0 < $centre_x1 + $clear && $x1 > $centre_x1} {
    set x0 [expr {$centre_x1 + $clear}]
  }
  set step [expr {($x1 - $x0) / 31.0}]
  if {$step < $track} {
    error "floorplan: no room for the samples of lane $lane"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    place_south [lindex $samples [expr {32 * $lane + $bit}]] [on_track [expr {$x0 + $bit * $step}]]
  }
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
      && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports without a place"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/dds_channel/pdn.tcl
check_power_grid -net VDD -floorplanning -error_file $run_dir/reports/floorplan.grid_vdd
check_power_grid -net VSS -floorplanning -error_file $run_dir/reports/floorplan.grid_vss

report_stage_design floorplan
save_stage floorplan
