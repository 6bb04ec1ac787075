# ============================================================================
# division_pending.sed : dds_phase_accumulator with division_pending stuck at 1
# ============================================================================
s/division_ready <= division_pending && !load;/division_ready <= !load;/
