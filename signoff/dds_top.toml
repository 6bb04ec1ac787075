# ============================================================================
# dds_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/dds_top.limits.toml", "signoff/dds_top_common.toml", "signoff/dds_top_structure.toml"]
design  = "designs/dds_top.json"

[files]
synth = "build/dds_top/synth/dds_top.v"
def   = "build/dds_top/route.def"
gds   = "build/dds_top/final.gds"
