# ==========================================================================
# eco3_report.tcl : release 1.3 ECO figures in the functional mode
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

load_extraction eco
report_stage eco3

# The new synchronizers' clear pins under the bound of every path from
# their reset, at both corners: rst_n into the fabric's synchronizer, and
# the fabric's synchronized reset (an hclk register) into the core's
file delete $out/eco3.clear.rpt
foreach {pattern from} {u_bridge.u_core_hreset.*/RESETN {get_ports rst_n}
                        u_bridge.u_fabric_creset.*/RESETN {get_clocks hclk}} {
  set clears [get_pins -quiet $pattern]
  if {[llength $clears] != 2} { error "eco3: [llength $clears] clear pins of $pattern found, 2 expected" }
  foreach corner {slow fast} {
    report_checks -from [eval $from] -to $clears -path_delay max -corner $corner -group_path_count 2 \
      >> $out/eco3.clear.rpt
    set paths [find_timing_paths -from [eval $from] -to $clears -path_delay max -corner $corner -group_path_count 2]
    if {[llength $paths] == 0} { error "eco3: no timed path to $pattern at $corner" }
    foreach path $paths {
      puts [format "eco3: %s clear %s, slack %.1f ps at %s" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] $corner]
    }
  }
}
