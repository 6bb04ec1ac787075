# ============================================================================
# division_ready_early.sed : dds_phase_accumulator taking its quotient early
# ============================================================================
s/division_ready <= division_pending && !load;/division_ready <= 1'b1;/
