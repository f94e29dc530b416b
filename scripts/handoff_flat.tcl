# ==========================================================================
# handoff_flat.tcl : flat timing of hand-off views, one mode and corner
# ==========================================================================

source [file join [file dirname [info script]] .. flow handoff_libs.tcl]
source [file join [file dirname [info script]] handoff_arcs.tcl]

read_verilog $::env(HANDOFF_NETLIST)
link_design sre_top
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which leaves every gated register untimed in shift. The scan
# flops' SE pins take the constant of scan_en instead, and the gates are
# left to their own enables.
if {$::env(HANDOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# ==========================================================================
# The mode as constrained
# ==========================================================================
set file [open $::env(HANDOFF_ARCS) w]
puts $file [format "# flat %s %s: setup %.2f ps, hold %.2f ps" $::env(HANDOFF_MODE) $corners \
  [worst_slack -max] [worst_slack -min]]

# ==========================================================================
# Compared arcs
# ==========================================================================
foreach {port clock edge} $handoff_arcs {
  unset_input_delay [get_ports $port]
  unset_output_delay [get_ports $port]
}
constrain_arcs
write_arcs $file $corners
close $file
