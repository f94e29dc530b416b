# ==========================================================================
# sre_flow.sdc : Crewkerne-SRE constraints, layout flow, scan controls free
# ==========================================================================
set sre_mode flow
source [file join [file dirname [info script]] sre_common.sdc]
