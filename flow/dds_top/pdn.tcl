# ============================================================================
# pdn.tcl : supply mesh of the top, M1 to M9
# ============================================================================

set from_stage floorplan
source flow/dds_top/setup.tcl

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 stop at the partitions, whose abstracts block them. M7 runs over
# the partitions and lands on their M6 straps, and M8 and M9 carry the
# supply over the whole die to the M9 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut arrays break the via spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
define_pdn_grid -name channel_grid -voltage_domains CORE -macro -cells {dds_channel}
add_pdn_connect -grid channel_grid -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

save_stage pdn
