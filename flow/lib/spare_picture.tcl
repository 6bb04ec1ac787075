# ============================================================================
# spare_picture.tcl : PNG of a partition layout, spare groups marked
# ============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [glob -nocomplain $platform/lef/fakeram7_*.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# Spare cells highlighted over the placement, with wires and supply straps
# hidden. Highlighting needs the GUI, which runs offscreen.
select -type Inst -name spare_* -highlight 0
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
