# ==========================================================================
# handoff_model.tcl : Liberty model of the block, one mode and corner
# ==========================================================================

source [file join [file dirname [info script]] handoff_libs.tcl]
source [file join [file dirname [info script]] handoff_lef.tcl]
set_thread_count $::env(HANDOFF_THREADS)

if {[llength $corners] != 1} {
  error "handoff_model.tcl: one corner a session, since a second one leaks its clock-to-output into the model"
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraints carry no driving cell, because the model would count the
# clock port's driver into every arc.
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -library_name sre_top_$::env(HANDOFF_MODE)_$corners -cell_name sre_top $::env(HANDOFF_MODEL)
