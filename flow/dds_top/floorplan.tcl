# ============================================================================
# floorplan.tcl : outline, partitions, profile SRAMs and pins of the top
# ============================================================================

source flow/dds_top/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc to_dbu {um} { return [expr {round($um * $::dbu)}] }
proc snap_up {um step} { return [expr {ceil($um / $step - 1e-9) * $step}] }
proc snap_down {um step} { return [expr {floor($um / $step + 1e-9) * $step}] }
proc snap_near {um step {offset 0.0}} {
  return [expr {$offset + round(($um - $offset) / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set site_width  0.054
set row_height  0.27
set margin      2.16
set channel_gap 12.0
# 342 rows: the 84 um SRAM, 8 rows of alignment registers below it, its
# halo and the 2.16 um kept free under the partitions.
set spine_height [expr {342 * $row_height}]
set partition_halo 2.16
set sram_lift   4.32
set sram_halo   2.0

set channel_master [$db findMaster dds_channel]
set sram_master    [$db findMaster fakeram_256x128]
set part_w [to_um [$channel_master getWidth]]
set part_h [to_um [$channel_master getHeight]]
set sram_w [to_um [$sram_master getWidth]]

# The partitions step by a whole number of pitches of their pin layers, so
# that their pins lie on the top's tracks. The step is rounded down, because
# the channel width is a maximum.
set pin_grid 1
foreach mterm [$channel_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      set pitch [$layer getPitchX]
      set a $pin_grid; set b $pitch
      while {$b} { set t [expr {$a % $b}]; set a $b; set b $t }
      set pin_grid [expr {$pin_grid / $a * $pitch}]
    }
  }
}
set pin_grid [to_um $pin_grid]
set part_step [snap_down [expr {$part_w + $channel_gap}] $pin_grid]

set core_w [snap_up [expr {3 * $part_step + $part_w}] $site_width]
set core_h [expr {$spine_height + $part_h}]
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set part_y  [expr {$core_y1 - $part_h}]

puts [format "floorplan: partition %.3f x %.3f um, step %.3f um (channel %.3f um)" \
  $part_w $part_h $part_step [expr {$part_step - $part_w}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_w $die_h $core_w $core_h [expr {$die_w / $die_h}]]

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows only in the spine, so the partitions and their channels hold none.
set row_limit [to_dbu [expr {$part_y - $partition_halo}]]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] + [to_dbu $row_height] > $row_limit} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Partitions in a row along the north edge, channel 0 in the west
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dds_channel"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> i
  regexp {(\d+)$} [$b getName] -> j
  expr {$i - $j}
}}} $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 instances of dds_channel, found [llength $partitions]"
}

set part_x {}
foreach inst $partitions {
  set x [expr {$core_x0 + [llength $part_x] * $part_step}]
  lappend part_x $x
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $part_y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $part_y]
}

# Channels between the partitions hold no cells
for {set c 0} {$c < 3} {incr c} {
  set x0 [expr {[lindex $part_x $c] + $part_w}]
  set x1 [lindex $part_x [expr {$c + 1}]]
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$part_y - $partition_halo}]] \
    [to_dbu $x1] [to_dbu $core_y1]
}

# ----------------------------------------------------------------------------
# Profile SRAMs, one under the centre of each partition
# ----------------------------------------------------------------------------
# Each SRAM belongs to the partition that its read data reaches. The trace
# crosses at most a few buffers or gates on the way.
proc partition_of_sram {sram} {
  set front {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "dds_channel"} { return $inst }
        if {[$master isBlock] || [$master isSequential]} { continue }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return ""
}

set sram_y [expr {$core_y0 + $sram_lift}]
set placed_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
  set owner [partition_of_sram $inst]
  if {$owner eq ""} { error "floorplan: [$inst getName] reaches no partition" }
  set c [lsearch $partitions $owner]
  set x [snap_near [expr {[lindex $part_x $c] + ($part_w - $sram_w) / 2}] $site_width]
  # Pins face the centre of the spine, where the profile writes come from
  # and where the hop address is distributed from.
  set orient [expr {$c < 2 ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $sram_y]
  $inst setPlacementStatus FIRM
  incr placed_srams
  puts [format "floorplan: %s under %s at (%.3f, %.3f) %s" \
    [$inst getName] [$owner getName] $x $sram_y $orient]
}
if {$placed_srams != 4} { error "floorplan: expected 4 profile SRAMs, found $placed_srams" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc track_of {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step   [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step   [lindex [$grid getGridPatternX 0] 2]
  }
  return [list [to_um $origin] [to_um $step]]
}

proc pin_at {name layer x y} {
  lassign [track_of $layer] origin step
  if {$x == 0 || $x == $::die_w} {
    set y [snap_near $y $step $origin]
  } else {
    set x [snap_near $x $step $origin]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Clock, reset and hop pins on the west edge at the south end, where the hop
# registers sit against them
set west_pins {core_clk core_rst_n hop_strobe}
for {set i 0} {$i < 8} {incr i} { lappend west_pins "hop_profile\[$i\]" }
lappend west_pins hop_phase_reset hop_ack
set y [expr {$core_y0 + 1.0}]
foreach name $west_pins {
  pin_at $name M4 0 $y
  set y [expr {$y + 0.48}]
}

# AHB pins on the north edge above the middle channel, M5 and M7 in turn
set ahb_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ahb_* $name]} { lappend ahb_pins $name }
}
set ahb_pins [lsort -dictionary $ahb_pins]
set middle [expr {([lindex $part_x 1] + $part_w + [lindex $part_x 2]) / 2}]
set first  [expr {$middle - ([llength $ahb_pins] - 1) * 0.096 / 2}]
set i 0
foreach name $ahb_pins {
  pin_at $name [expr {$i % 2 ? "M7" : "M5"}] [expr {$first + $i * 0.096}] $die_h
  incr i
}

# Fabric clock on the south edge under the middle channel, beside the slave
pin_at fabric_clk M5 $middle 0

# Sample buses on the south edge under their own partition, in bit order
for {set c 0} {$c < 4} {incr c} {
  set pitch [expr {$part_w / 257}]
  for {set b 0} {$b < 257} {incr b} {
    set name [expr {$b < 256 ? "mix${c}_data\[$b\]" : "mix${c}_valid"}]
    pin_at $name M5 [expr {[lindex $part_x $c] + ($b + 0.5) * $pitch}] 0
  }
}

# Scan pins on the east edge, each chain's input beside its output
set y [expr {$core_y0 + 4.0}]
pin_at scan_en M4 $die_w $y
for {set i 0} {$i < 72} {incr i} {
  set y [expr {$y + 0.48}]
  pin_at "scan_in\[$i\]" M4 $die_w $y
  set y [expr {$y + 0.48}]
  pin_at "scan_out\[$i\]" M4 $die_w $y
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: [lrange $unplaced 0 9]" }

save_stage floorplan
report_stage_design floorplan
