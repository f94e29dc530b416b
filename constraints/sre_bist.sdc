# ==========================================================================
# sre_bist.sdc : Crewkerne-SRE constraints, memory BIST mode
# ==========================================================================
set sre_mode bist
source [file join [file dirname [info script]] sre_common.sdc]
