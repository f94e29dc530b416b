# ==========================================================================
# route.tcl : global route, repair, fill and detailed route
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $out/hold.odb
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==========================================================================
# Global route
# ==========================================================================
# The M7 stripes of the floorplan are obstructions, so global routing
# leaves those tracks to the chip buses.
set_global_routing_layer_adjustment $fp(signal_layers) $rt(adjustment)
global_route -congestion_report_file $out/route.congestion.rpt
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
report_stage groute

# ==========================================================================
# Repair on global routes
# ==========================================================================
repair_design
repair_timing -setup -setup_margin $rt(setup_margin)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $rt(hold_margin) {*}$hold_tool_args
set_dont_use $hold_cells
detailed_placement
check_placement

# ==========================================================================
# Fill and detailed route
# ==========================================================================
# Fill goes in ahead of the router, so that its wires keep their spacing
# to the decap cells.
filler_placement $rt(fill_cells)
global_connect
global_route -congestion_report_file $out/route.congestion.rpt
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $rt(bottom_layer) \
  -top_routing_layer $rt(top_layer) -verbose 1

# ASAP7's technology LEF holds no antenna rules, so this finds nothing;
# it runs so that a later LEF with rules is checked.
check_antennas -report_file $out/route.antenna.rpt

# ==========================================================================
# Results
# ==========================================================================
write_db      $out/route.odb
write_def     $out/route.def
write_verilog $out/route.v

load_extraction route
report_stage route
