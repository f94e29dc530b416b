# ==========================================================================
# sre_shift.sdc : Crewkerne-SRE constraints, scan shift mode
# ==========================================================================
set sre_mode shift
source [file join [file dirname [info script]] sre_common.sdc]
