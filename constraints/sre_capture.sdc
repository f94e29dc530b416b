# ==========================================================================
# sre_capture.sdc : Crewkerne-SRE constraints, scan capture mode
# ==========================================================================
set sre_mode capture
source [file join [file dirname [info script]] sre_common.sdc]
