# ==========================================================================
# eco_shift.tcl : shift hold on the routed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db $out/eco_flow.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]

# ==========================================================================
# Hold in shift on extracted wires
# ==========================================================================
# The crossings between the three trees are hold-checked only in shift.
load_extraction eco_shift_before
puts [format "eco_shift: before, shift hold %.1f ps" [worst_slack -min -corner fast]]
set eco(hold_margin) $eco(shift_hold)
unset_dont_use $hold_cells
source $::env(FLOW_HOOK_ECO)
set_dont_use $hold_cells
check_antennas -report_file $out/eco.antenna.rpt
global_connect

# ==========================================================================
# Results
# ==========================================================================
# Spare cells and their tie nets leave the flow's protection, so the
# released database holds no dont_touch
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells]} {
  unset_dont_touch $spare_cells
  unset_dont_touch [get_nets {spare_*_tie_lo spare_*_high}]
}

write_db      $out/eco.odb
write_def     $out/eco.def
write_verilog $out/eco.v

load_extraction eco
report_checks -path_delay min -corner fast -group_path_count 5 > $out/eco.shift_hold.rpt
puts [format "eco_shift: shift hold %.1f ps, setup %.1f ps" [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
