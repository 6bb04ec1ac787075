# ============================================================================
# pnr_hooks.tcl : laypnr settings of the top's layout stages
# ============================================================================

# Repairs leave alone the nets that neighbours could throw, over the
# partitions above all. Sign-off has no crosstalk limit, and at the top these
# cures took 2,992 buffers on the first global route. The setting is kept in
# the database, so every stage sets it again for the same result.
set_signoff_parts -noise_cures 0
