# ==========================================================================
# sre_bist.sdc : Crewkerne-SRE constraints, memory BIST mode
# ==========================================================================
# BIST runs at the functional clocks. Until the collars' select is held by
# case analysis, this mode holds the same ports as func.
set sre_mode bist
source [file join [file dirname [info script]] sre_common.sdc]
