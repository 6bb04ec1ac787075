# ============================================================================
# func.sdc : grade partition constraints in functional mode
# ============================================================================

set dds_mode func
source [file join [file dirname [info script]] common.sdc]
