# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout stage
# ============================================================================

read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
