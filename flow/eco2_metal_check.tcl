# ==========================================================================
# eco2_metal_check.tcl : metal-only rehearsal read back, checked and timed
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco2_metal_settings.tcl]

if {![info exists ::env(ECO2M_START)] || $::env(ECO2M_START) eq ""} { error "eco2m: ECO2M_START is not set" }

read_def $out/eco.def
set block [ord::get_db_block]
set failed {}

# ==========================================================================
# Router markers and antennas on the whole layout
# ==========================================================================
drt::check_drc -output_file $out/eco2m.drc.rpt
if {![file exists $out/eco2m.drc.rpt]} { error "eco2m: the rule check wrote no report" }
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco2m: $markers router markers on the layout"
if {$markers > 0} { lappend failed "$markers router markers, see $out/eco2m.drc.rpt" }

# The kit's LEF may carry no antenna rules, and the check then passes
# without looking at a net. That is said, not taken for a pass.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { incr antenna_layers }
}
set antenna_nets [check_antennas -report_file $out/eco2m.antenna.rpt]
if {$antenna_layers == 0} {
  puts "eco2m: antennas not checked, the technology LEF has no antenna rules"
} else {
  puts "eco2m: $antenna_nets nets over the antenna ratio on $antenna_layers layers with rules"
  if {$antenna_nets > 0} { lappend failed "$antenna_nets antenna nets, see $out/eco2m.antenna.rpt" }
}

# Opens and dead ends, where a hook gives the layout tool's own check
set wiring_faults ""
if {[info exists ::env(FLOW_HOOK_OPENS)] && $::env(FLOW_HOOK_OPENS) ne ""} {
  source $::env(FLOW_HOOK_OPENS)
}
if {$wiring_faults eq ""} {
  puts "eco2m: opens not checked here"
} else {
  puts "eco2m: $wiring_faults opens and dead ends of wiring"
  if {$wiring_faults > 0} { lappend failed "$wiring_faults opens and dead ends of wiring" }
}

# ==========================================================================
# Wiring against the start layout
# ==========================================================================
# The script fails on any other net whose wiring or connections changed,
# and on wiring of the changed nets taken out or added above the top layer.
set compare [list python3 [file join [file dirname [info script]] eco2_metal_def.py] compare \
  --start $::env(ECO2M_START) --layout $out/eco.def --nets $out/eco2m_changed_nets.txt \
  --lef $platform/lef/asap7_tech_1x_201209.lef --top-layer $eco2m(top_layer)]
if {[catch {exec {*}$compare > $out/eco2m_compare.txt 2>@1}]} {
  lappend failed "wiring compare, see $out/eco2m_compare.txt"
}
set file [open $out/eco2m_compare.txt]
puts -nonewline [read $file]
close $file

# ==========================================================================
# Timing after the change
# ==========================================================================
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
load_extraction eco
puts [format "eco2m: after, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_stage eco2m

# Worst paths through each changed net
set file [open $out/eco2m_changed_nets.txt]
set names [regexp -all -inline {\S+} [read $file]]
close $file
set report $out/eco2m_after.changed_nets.rpt
file delete $report
foreach name $names {
  set file [open $report a]
  puts $file "Net $name"
  close $file
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} continue
  report_checks -through $net -path_delay max -corner slow -format end >> $report
  report_checks -through $net -path_delay min -corner fast -format end >> $report
}

# ==========================================================================
# Results
# ==========================================================================
set touch 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} { incr touch }
}
puts "eco2m: $touch cells and nets under dont_touch"

write_db      $out/eco.odb
write_verilog $out/eco.v

if {[llength $failed] > 0} {
  error "eco2m: [join $failed {; }]"
}
puts "eco2m: checks passed"
