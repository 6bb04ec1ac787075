# ============================================================================
# picture.tcl : PNG of a saved layout
# ============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [glob -nocomplain $platform/lef/fakeram7_*.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# supply straps hidden, so that cells and pins show
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2400}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
