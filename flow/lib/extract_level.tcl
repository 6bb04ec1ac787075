# ============================================================================
# extract_level.tcl : netlist and parasitics of a routed DEF
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
write_verilog $::env(EXTRACT_NETLIST)
