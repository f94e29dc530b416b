# ==========================================================================
# eco_hook.tcl : layout tool's own repair on routed wires
# ==========================================================================
# Sourced by flow/eco.tcl with the routed database loaded, its constraints
# read and its wires extracted. Sets eco_markers to the router markers left.

if {[worst_slack -max -corner slow] < $eco(setup_margin) || [worst_slack -min -corner fast] < $eco(hold_margin)} {
  repair_routed_timing -rounds $eco(rounds) -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin) \
    -hold_args $hold_tool_args \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# Markers that finishing leaves go back to the router, which goes on from
# the wires in place with a new seed. Removing the marked nets' wires and
# routing them afresh left more markers than it cleared.
set eco_markers [finish_route]
puts "eco: $eco_markers router markers after finishing"
for {set round 1} {$eco_markers > 0 && $round <= $eco(reroute_rounds)} {incr round} {
  detailed_route -bottom_routing_layer $rt(bottom_layer) -top_routing_layer $rt(top_layer) \
    -or_seed $round -verbose 1
  set eco_markers [finish_route]
  puts "eco: round $round, $eco_markers router markers left"
}
detailed_route -check_only -output_drc $out/eco.drc.rpt
