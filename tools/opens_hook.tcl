# ==========================================================================
# opens_hook.tcl : layout tool's own check of opens in wiring
# ==========================================================================
# Sourced by flow/eco2_metal_check.tcl with the layout read. Sets
# wiring_faults to the count of opens, dead ends, rings and joints.

set wiring_faults [check_wiring]
