# ==========================================================================
# handoff_abstract.tcl : LEF abstract of the routed block, before edits
# ==========================================================================

source [file join [file dirname [info script]] handoff_lef.tcl]

read_db $::env(HANDOFF_DB)

# Every layer that the block uses is blocked over the whole outline. The
# M7 stripes and the M9 supply pins are cut out by handoff_abstract.py.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
