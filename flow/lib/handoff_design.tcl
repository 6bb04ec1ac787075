# ============================================================================
# handoff_design.tcl : hand-off netlist and SPEF at SS, TT and FF
# ============================================================================

proc handoff_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  return $::env($name)
}

proc handoff_readable {path} {
  if {![file readable $path]} { error "handoff: missing file $path" }
  return $path
}

set handoff_corners {SS TT FF}
define_corners {*}$handoff_corners

foreach corner $handoff_corners {
  foreach lib [handoff_setting HANDOFF_LIBS_$corner] {
    read_liberty -corner $corner [handoff_readable $lib]
  }
}

read_verilog [handoff_readable [handoff_setting HANDOFF_NETLIST]]
link_design [handoff_setting HANDOFF_TOP]

# The platform has one set of RC rules, so the three files hold the same
# wires, and each is still read for its own corner.
foreach corner $handoff_corners {
  read_spef -corner $corner [handoff_readable [handoff_setting HANDOFF_SPEF_$corner]]
}
