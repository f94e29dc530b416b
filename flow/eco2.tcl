# ==========================================================================
# eco2.tcl : release 1.2 spares and revision field on routed 1.1
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]

foreach name {ECO2_START ECO2_CONES ECO2_SPARES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco2: $name is not set" }
}

read_db $::env(ECO2_START)
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

load_extraction eco2_before
puts [format "eco2: before, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Cells of release 1.1, to tell them from the ECO's own
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(ECO2_CONES)
source $::env(ECO2_SPARES)

# ==========================================================================
# Netlist queries
# ==========================================================================
proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# The register of a synthesized name: the same name, or the RTL name with
# another cell suffix. The database escapes the brackets of a bus bit.
proc register_inst {name} {
  set base [lindex [split $name \$] 0]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$base\$" $plain] == 0 && [sequential $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco2: [$inst getName] has no output"
}

proc input_iterms {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# An input port's net after its port and hold buffers
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco2: no port $name" }
  set net [$bterm getNet]
  while {1} {
    set loads [input_iterms $net]
    if {[llength $loads] != 1 || ![buffer [[lindex $loads 0] getInst]]} { return $net }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
}

# The input of the hold buffers ahead of a data pin, so that they stay
set hold_prefix hold
proc data_head {iterm} {
  global hold_prefix
  while {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return $iterm }
    set inst [$driver getInst]
    if {![string match "${hold_prefix}*" [$inst getName]] || ![buffer $inst] ||
        [llength [input_iterms $net]] != 1} {
      return $iterm
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { set iterm $other }
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco2: net $name exists" }
  return $net
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco2: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "eco2: instance $name exists" }
  return $inst
}

proc fill_cell {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Fill and decap cells by row, and those overlapping a box taken out
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[fill_cell $inst]} { dict set fill_rows [[$inst getBBox] yMin] [$inst getName] $inst }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed {}
proc clear_box {x0 y0 x1 y1} {
  global removed fill_rows row_height
  set first [expr {$y0 - $y0 % $row_height - $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    if {![dict exists $fill_rows $y]} continue
    dict for {name inst} [dict get $fill_rows $y] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend removed [list $name [[$inst getMaster] getName]]
        dict unset fill_rows $y $name
        odb::dbInst_destroy $inst
      }
    }
  }
}

# ==========================================================================
# Incremental global route from the routed wires
# ==========================================================================
set_global_routing_layer_adjustment $fp(signal_layers) $rt(adjustment)
global_route -start_incremental
set touched_nets [dict create]

# ==========================================================================
# Spare clusters, in runs of fill chosen from the register places
# ==========================================================================
set spare_insts {}
set clusters [dict create]
foreach entry $eco2_spares {
  lassign $entry name master x y orient
  set inst [new_inst $master $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  clear_box $x $y [expr {$x + $width}] [expr {$y + $height}]
  $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
  regexp {^(spare_\d+)_} $name -> cluster
  dict lappend clusters $cluster $inst
}
set spare_inputs 0
dict for {cluster insts} $clusters {
  if {[llength $insts] != 12} { error "eco2: $cluster has [llength $insts] cells" }
  set tie [[ord::get_db_block] findInst ${cluster}_tie]
  if {$tie eq "NULL"} { error "eco2: $cluster has no tie" }
  set net [new_net ${cluster}_tie_lo]
  [$tie findITerm L] connect $net
  foreach inst $insts {
    if {$inst eq $tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr spare_inputs
      }
    }
  }
  dict set touched_nets [$net getName] 1
}
puts "eco2: [dict size $clusters] spare clusters, [llength $spare_insts] spare cells, $spare_inputs inputs tied"

# ==========================================================================
# Revision ties and their pairs, beside the IDCODE register bits
# ==========================================================================
set new_insts {}
set anchors [dict create]
set tie_names {}
foreach entry $eco2_ties {
  lassign $entry name master pin net_name
  set bit [lindex [split $name _] end]
  set register [register_inst "u_tap.dr_q\[[expr {28 + $bit}]\]"]
  set tie [new_inst $master $name]
  set pair_master [expr {$master eq $eco2(tie_lo) ? $eco2(tie_hi) : $eco2(tie_lo)}]
  set pair [new_inst $pair_master $eco2(pair_prefix)$bit]
  [$tie findITerm $pin] connect [new_net $net_name]
  dict set touched_nets $net_name 1
  foreach inst [list $tie $pair] {
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    lappend tie_names [$inst getName]
    dict set anchors [$inst getName] [list $register]
  }
}

# ==========================================================================
# Cones copied from the patched synthesis
# ==========================================================================
proc reference_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set net [[ord::get_db_block] findNet [lindex $reference 1]]
      if {$net eq "NULL"} { set net [new_net [lindex $reference 1]] }
      return $net
    }
    reg  { return [pin_net [register_inst [lindex $reference 1]] [lindex $reference 2]] }
    port { return [port_net [lindex $reference 1]] }
  }
  error "eco2: reference $reference"
}

set cone_insts {}
foreach entry $eco2_cells {
  lassign $entry name master connections
  set inst [new_inst $master $name]
  set fixed {}
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [reference_net [lrange $connection 1 end]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $master has no pin $pin" }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
    if {[lindex $connection 1] eq "reg"} { lappend fixed [register_inst [lindex $connection 2]] }
  }
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  lappend cone_insts $inst
  dict set anchors $name $fixed
}

# The registers take the copied cones at their data inputs, ahead of any
# hold buffers there. The old cones are left with their inputs.
set targets {}
foreach entry $eco2_targets {
  lassign $entry name pin
  set register [register_inst $name]
  set head [data_head [$register findITerm $pin]]
  set old [$head getNet]
  $head disconnect
  $head connect [reference_net [lrange $entry 2 end]]
  dict set touched_nets [$old getName] 1
  dict set touched_nets [[$head getNet] getName] 1
  lappend targets $register
  puts "eco2: [$register getName]/$pin takes the copied cone at [[$head getInst] getName]/[[$head getMTerm] getName]"
}
foreach inst $cone_insts {
  if {[[output_iterm $inst] getNet] eq "NULL" || [llength [input_iterms [[output_iterm $inst] getNet]]] == 0} {
    error "eco2: copied cell [$inst getName] drives nothing"
  }
}

# ==========================================================================
# Places of the copied cells
# ==========================================================================
# Each copied cell goes to the mean of the pins it joins: registers and
# cells of release 1.1 where it has them, else its copied neighbours.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set cone_names [dict create]
foreach inst $new_insts { dict set cone_names [$inst getName] 1 }
foreach inst $cone_insts {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $cone_names [$other_inst getName]]} continue
      lassign [centre $other_inst] ox oy
      incr x $ox
      incr y $oy
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  } else {
    $inst setLocation {*}[[lindex $targets 0] getLocation]
  }
}
for {set round 0} {$round < $eco2(place_rounds)} {incr round} {
  foreach inst $cone_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [centre [$other getInst]] ox oy
        incr x $ox
        incr y $oy
        incr count
      }
    }
    if {$count > 0} { $inst setLocation [expr {$x / $count}] [expr {$y / $count}] }
  }
}

# ==========================================================================
# Windows: fill and decap out, new cells placed, every other cell fixed
# ==========================================================================
set half [expr {round($eco2(window_um) * $dbu / 2)}]
set windows {}
proc add_windows {insts} {
  global windows half
  foreach inst $insts {
    lassign [centre $inst] x y
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    lappend windows $window
    clear_box {*}$window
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
add_windows $new_insts
puts "eco2: [llength $windows] windows of $eco2(window_um) um, [llength $removed] fill and decap cells out"

proc moved_count {label} {
  global start_insts
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst getLocation] ne [lindex [dict get $start_insts $name] 1]} { incr moved }
  }
  puts "eco2: $moved cells moved after $label"
}

# Legalize the cells of a list with every other cell held in place
proc legalize {insts} {
  set names [dict create]
  foreach inst $insts { dict set names [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $insts {
    if {![in_windows [$inst getBBox]]} {
      error "eco2: [$inst getName] was legalized outside its window"
    }
  }
}

proc reroute {} {
  global touched_nets
  set block [ord::get_db_block]
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

moved_count edits
legalize $new_insts
moved_count legalize
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] 1 }
  }
}
reroute
puts "eco2: [dict size $touched_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $out/eco2.congestion.rpt

# ==========================================================================
# Local repair on global routes
# ==========================================================================
# Only the copied cells can be sized and only their nets buffered: spares,
# ties and every cell and net of release 1.1 are untouchable for the
# stage's run, and no flag is left in the database.
estimate_parasitics -global_routing
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_names [dict create]
foreach inst [concat $new_insts $spare_insts] { dict set new_names [$inst getName] 1 }
foreach inst $cone_insts {
  unset_dont_touch [get_cells [$inst getName]]
  set net [[output_iterm $inst] getNet]
  unset_dont_touch [get_nets [$net getName]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco2(setup_margin)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco2(hold_margin) {*}$hold_tool_args
set_dont_use $hold_cells
moved_count repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    lassign [lindex [dict get $start_insts $name] 1] x y
    if {[$inst getLocation] ne [list $x $y]} { $inst setLocation $x $y }
  }
}
moved_count "putting back"
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend repair_insts $inst
  }
}
puts "eco2: repair added [llength $repair_insts] cells"
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
add_windows $repair_insts
legalize [concat $new_insts $repair_insts]
moved_count "second legalize"
foreach inst [concat $new_insts $repair_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] 1 }
  }
}
lappend cone_insts {*}$repair_insts
reroute
global_route -end_incremental -congestion_report_file $out/eco2.congestion.rpt

# ==========================================================================
# Fill back and detailed route
# ==========================================================================
filler_placement $rt(fill_cells)
global_connect
detailed_route -output_drc $out/eco2.drc.rpt -bottom_routing_layer $rt(bottom_layer) \
  -top_routing_layer $rt(top_layer) -verbose 1
check_antennas -report_file $out/eco2.antenna.rpt

# ==========================================================================
# Results, for the shift hold pass
# ==========================================================================
# Release 1.1's cells, to be compared by the pass that ends the stage
set file [open $out/eco2_start.txt w]
dict for {name start} $start_insts {
  puts $file [list $name [lindex $start 0] {*}[lindex $start 1]]
}
close $file
puts "eco2: [dict size $clusters] clusters, [llength $spare_insts] spares, [llength $tie_names] ties,\
  [llength $cone_insts] copied gates and repair cells"
puts "eco2: [llength $removed] fill and decap cells out of the windows, [dict size $touched_nets] nets rerouted"
write_db $out/eco2_cells.odb

load_extraction eco2_cells
report_stage eco2_cells
set endpoints {}
foreach reg $targets {
  lappend endpoints [get_pins [$reg getName]/D]
}
report_checks -to $endpoints -path_delay max -corner slow -format end > $out/eco2.endpoints.rpt
report_checks -to $endpoints -path_delay min -corner fast -format end >> $out/eco2.endpoints.rpt
