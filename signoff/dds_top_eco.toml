# ============================================================================
# dds_top_eco.toml : sign-off configuration of ECO 1 on the top
# ============================================================================
include = ["signoff/dds_top.limits.toml", "signoff/dds_top_common.toml", "signoff/dds_top_structure.toml"]
design  = "designs/dds_top_eco.json"

[files]
synth = "build/dds_top_eco/synth/dds_top_eco.v"
def   = "build/dds_top_eco/route.def"
gds   = "build/dds_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen release
# ----------------------------------------------------------------------------
# The ECO stage takes the sites of its new cells from fill and decap alone,
# and lists the removed instances in reports/eco.cells. The check leaves
# fill and decap out of its placement comparison and fails on an except
# name that matches no change, so they are not listed here.
[frozen]
start  = "build/dds_top/route.def"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 1 adds the core reset's OR tree to the released top without moving, removing or resizing any released cell"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# The OR tree over 127 drain stages and the released gate: 32 gates, then
# 8, 2 and the root
[[goal]]
figure = "cells_added"
max    = 43

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch gives a pin to 127 drain-line nets and to the released reset
# gate's output, and creates 43 nets. The rest of the bound is for the
# neighbours that the router moves to clear its own violations (one in the
# ECO's first run).
[[goal]]
figure = "nets_rerouted"
max    = 180

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The fabric reset formed from the pin and the synchronizer alone drops the
# command taken at the first edge after a release when the pin falls again
# before the next edge, and the fabric release rounds must fail on it. The
# patch acts on rtl/, so the patched copy is rebuilt.
[[fault]]
patch = "tests/cases/faults/release_fall_unmended.patch"
build = "make eco-sources"
fails = "bench:run/test=fabric_reset_alone,release_fall,verilator+rand+reset+2,verilator+seed+3"
