# ============================================================================
# top_picture.tcl : PNG of a saved top layout
# ============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(CHANNEL_LEF)
read_def $::env(DEF)

# Cells under a few pixels are not drawn, so a die of this length needs
# about 0.14 um a pixel.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.14}]

# supply straps hidden, so that cells and pins show
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
