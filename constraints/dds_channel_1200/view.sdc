# ============================================================================
# view.sdc : grade partition constraints for its timing views
# ============================================================================

# Functional budgets with scan_en free and no input drivers
set dds_mode func
set dds_timing_view 1
source [file join [file dirname [info script]] common.sdc]
