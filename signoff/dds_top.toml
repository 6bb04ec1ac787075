# ============================================================================
# dds_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/dds_top.limits.toml", "signoff/dds_top_common.toml", "signoff/dds_top_structure.toml"]
design  = "designs/dds_top.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def   = "build/dds_top/route.def"
gds   = "build/dds_top/final.gds"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The fabric reset formed from the pin and the synchronizer alone drops the
# command taken at the first edge after a release when the pin falls again
# before the next edge, and the fabric release rounds must fail on it.
[[fault]]
patch = "tests/cases/faults/release_fall_unmended.patch"
fails = "bench:run/test=fabric_reset_alone,release_fall,verilator+rand+reset+2,verilator+seed+3"
