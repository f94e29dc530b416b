# ==========================================================================
# eco2_report.tcl : release 1.2 ECO figures in the functional mode
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

load_extraction eco
report_stage eco2
