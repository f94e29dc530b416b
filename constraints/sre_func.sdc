# ==========================================================================
# sre_func.sdc : Crewkerne-SRE constraints, functional mode
# ==========================================================================
set sre_mode func
source [file join [file dirname [info script]] sre_common.sdc]
