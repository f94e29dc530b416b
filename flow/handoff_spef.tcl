# ==========================================================================
# handoff_spef.tcl : extracted parasitics of the routed block, one corner
# ==========================================================================

source [file join [file dirname [info script]] handoff_libs.tcl]
source [file join [file dirname [info script]] handoff_lef.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(HANDOFF_DB)

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same resistance and capacitance.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
