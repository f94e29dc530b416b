# ==========================================================================
# handoff_sdc.tcl : one mode's constraints, resolved on the routed block
# ==========================================================================

source [file join [file dirname [info script]] handoff_libs.tcl]
source [file join [file dirname [info script]] handoff_lef.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/sre_top_$corner.spef
}

# Port delays count from the register nearest the mean clock arrival at
# every corner loaded here. The written file names that register's clock
# pin, so it reads without the sign-off helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
