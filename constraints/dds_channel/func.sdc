# constraints/dds_channel/func.sdc -- dds_channel, functional mode: scan_en held at 0.
# Units: ps and fF (ASAP7 Liberty). Read from the repository's root.
set dds_mode func
source [file join [file dirname [info script]] common.sdc]
