# ==========================================================================
# eco3_shift.tcl : release 1.3 shift hold on the copied cones
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

read_db $out/eco3_cells.odb
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==========================================================================
# Hold in shift on extracted wires
# ==========================================================================
# In shift the three clocks share one edge, so the core's acknowledgement
# and ready levels launch into the copied synchronizer cones, a crossing
# that the functional constraints leave out of hold.
load_extraction eco3_shift_before
puts [format "eco3_shift: before, shift hold %.1f ps" [worst_slack -min -corner fast]]

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
}

# Windows cleared of fill around the copied cells, so that the repair
# finds free sites beside them
set half [expr {round($eco3(window_um) * $dbu / 2)}]
set windows {}
proc add_windows {insts} {
  global windows half
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend windows [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
}
proc in_windows {box} {
  global windows
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
proc clear_windows {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && [in_windows [$inst getBBox]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Only the copied cells and their nets may change
set_global_routing_layer_adjustment $fp(signal_layers) $rt(adjustment)
global_route -start_incremental
set cone_insts {}
foreach inst [$block getInsts] {
  if {[string match eco3_cone_* [$inst getName]]} { lappend cone_insts $inst }
}
add_windows $cone_insts
puts "eco3_shift: [llength $windows] windows of $eco3(window_um) um, [clear_windows] fill and decap cells out"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $cone_insts {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco(shift_hold) {*}$hold_tool_args
set_dont_use $hold_cells
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Cells pushed aside go back; the new ones get windows cleared of fill
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getLocation] ne [dict get $placed_before $name]} {
    $inst setLocation {*}[dict get $placed_before $name]
    incr moved
  }
}
set hold_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} { lappend hold_insts $inst }
}
puts "eco3_shift: repair added [llength $hold_insts] cells, $moved cells put back"
add_windows $hold_insts
puts "eco3_shift: [llength $hold_insts] more windows, [clear_windows] fill and decap cells out"

# Legalize the new cells with every other cell held in place
set names [dict create]
foreach inst $hold_insts { dict set names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach inst $hold_insts {
  if {![in_windows [$inst getBBox]]} { error "eco3_shift: [$inst getName] was legalized outside its window" }
}

# Nets of the new cells and of the cells they join
set touched [dict create]
foreach inst $hold_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco3_shift: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $out/eco3_shift.congestion.rpt

# ==========================================================================
# Fill back and detailed route
# ==========================================================================
filler_placement $rt(fill_cells)
global_connect
detailed_route -output_drc $out/eco3.drc.rpt -bottom_routing_layer $rt(bottom_layer) \
  -top_routing_layer $rt(top_layer) -verbose 1
check_antennas -report_file $out/eco3.antenna.rpt

# ==========================================================================
# Cells of release 1.2 no longer in place
# ==========================================================================
# Fill and decap in the windows come back from the fill step, named by row
# and site; those that differ are listed. Of the other cells of release
# 1.2, only those that the new cones replaced may have gone, and none may
# have moved or changed.
set start_insts [dict create]
set file [open $out/eco3_start.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name master x y
  dict set start_insts $name [list $master [list $x $y]]
}
close $file
set replaced [dict create]
set file [open $out/eco3_replaced.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line ne ""} { dict set replaced [lindex $line 0] [lindex $line 1] }
}
close $file
set file [open $out/eco3_removed.txt w]
set changed 0
set logic_changed 0
set logic_removed 0
dict for {name start} $start_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set note removed
  } elseif {[[$inst getMaster] getName] ne [lindex $start 0] || [$inst getLocation] ne [lindex $start 1]} {
    set note "replaced by [[$inst getMaster] getName]"
  } else {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [lindex $start 0]]} {
    puts $file "$name [lindex $start 0] $note"
    incr changed
  } elseif {$note eq "removed" && [dict exists $replaced $name]} {
    puts $file "$name [lindex $start 0] replaced by the new cones"
    incr logic_removed
  } else {
    puts "eco3_shift: $name [lindex $start 0] $note"
    incr logic_changed
  }
}
close $file
if {$logic_changed > 0} { error "eco3_shift: $logic_changed cells of release 1.2 were moved, resized or removed" }
if {$logic_removed != [dict size $replaced]} {
  error "eco3_shift: [dict size $replaced] cells were to be replaced, $logic_removed are gone"
}

# Count of the change
set counts [dict create flops 0 ties 0 copied 0 other 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* $name]} {
    error "eco3_shift: new spare cell $name"
  } elseif {[string match eco3_tie_* $name]} {
    dict incr counts ties
  } elseif {[string match eco3_cone_* $name]} {
    dict incr counts copied
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict incr counts flops
  } else {
    dict incr counts other
  }
}
puts "eco3: [dict get $counts flops] flops, [dict get $counts ties] ties, [dict get $counts copied] copied gates,\
  [dict get $counts other] repair cells added; $logic_removed cells removed;\
  $changed fill and decap cells not put back as they were"

# ==========================================================================
# Results
# ==========================================================================
write_db      $out/eco.odb
write_def     $out/eco.def
write_verilog $out/eco.v

load_extraction eco3_shift
report_checks -path_delay min -corner fast -group_path_count 5 > $out/eco3.shift_hold.rpt
puts [format "eco3_shift: shift hold %.1f ps, setup %.1f ps" [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
