# ==========================================================================
# place.tcl : timing-driven global placement, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $out/floorplan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)

if {[info exists ::env(FLOW_HOOK_PLACE)] && $::env(FLOW_HOOK_PLACE) ne ""} {
  source $::env(FLOW_HOOK_PLACE)
}

# ==========================================================================
# Global placement
# ==========================================================================
global_placement -timing_driven -density $pl(density) -pad_left $pl(pad) -pad_right $pl(pad)

# ==========================================================================
# Scan chains
# ==========================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]
stitch_scan_chains [ord::get_db_block] $scan(chains) $out/scan_chains.txt

# ==========================================================================
# Port buffers, electrical repair and legalization
# ==========================================================================
# Every switching port gets a buffer of its own, as sign-off asks.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# A release may add cells to the legal placement (release 2.0: spare clusters)
if {[info exists pl(after_legalize)]} {
  source $pl(after_legalize)
}
global_connect

# ==========================================================================
# Reports
# ==========================================================================
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage place

write_db      $out/place.odb
write_def     $out/place.def
write_verilog $out/place.v
