# ==========================================================================
# hold.tcl : hold repair in scan shift, across the three trees
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $out/cts.odb
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)

# In shift the three clocks run at one period and phase and are timed
# together, so the chains' crossings, which the flow constraints leave
# out, get their hold check here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold.before.rpt
puts [format "hold: shift hold %.1f ps at the fast corner before repair" [worst_slack -min -corner fast]]

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts(hold_margin) {*}$hold_tool_args
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold.shift.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $out/hold.shift_setup.rpt
puts [format "hold: shift hold %.1f ps, setup %.1f ps" [worst_slack -min -corner fast] [worst_slack -max -corner slow]]

write_db  $out/hold.odb
write_def $out/hold.def
