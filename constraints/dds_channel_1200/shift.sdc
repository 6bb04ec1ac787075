# ============================================================================
# shift.sdc : grade partition constraints in scan shift mode
# ============================================================================

set dds_mode shift
source [file join [file dirname [info script]] common.sdc]
