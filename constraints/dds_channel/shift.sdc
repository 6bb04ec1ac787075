# constraints/dds_channel/shift.sdc -- dds_channel, scan shift mode: scan_en held at 1.
# Units: ps and fF (ASAP7 Liberty). Read from the repository's root.
set dds_mode shift
source [file join [file dirname [info script]] common.sdc]
