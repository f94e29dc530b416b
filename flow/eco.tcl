# ==========================================================================
# eco.tcl : timing and router markers on the routed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==========================================================================
# Timing on extracted wires and router markers
# ==========================================================================
# The repair that routes its own changes, and the cleanup of the router's
# last markers, are the layout tool's own commands, in its hook.
source [file join [file dirname [info script]] report.tcl]
load_extraction eco_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
if {![info exists ::env(FLOW_HOOK_ECO)] || $::env(FLOW_HOOK_ECO) eq ""} {
  error "eco: no hook for the repair on routed wires (FLOW_HOOK_ECO)"
}
unset_dont_use $hold_cells
source $::env(FLOW_HOOK_ECO)
set_dont_use $hold_cells
check_antennas -report_file $out/eco.antenna.rpt
global_connect

# ==========================================================================
# Results
# ==========================================================================
write_db $out/eco_flow.odb

load_extraction eco_flow
report_stage eco_flow
