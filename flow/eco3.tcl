# ==========================================================================
# eco3.tcl : release 1.3 bridge core-reset fix on routed 1.2
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

foreach name {ECO3_START ECO3_CONES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco3: $name is not set" }
}

read_db $::env(ECO3_START)
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

load_extraction eco3_before
puts [format "eco3: before, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Cells of release 1.2, to tell them from the ECO's own
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(ECO3_CONES)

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
    if {($plain eq $base || [string first "$base\$" $plain] == 0) && [sequential $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco3: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco3: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco3: [$inst getName] has no output"
}

proc input_iterms {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# An input port's net after its port and hold buffers
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco3: no port $name" }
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
    set driver [driver_iterm $net]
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
  if {$net eq "NULL"} { error "eco3: net $name exists" }
  return $net
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco3: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "eco3: instance $name exists" }
  return $inst
}

proc fill_cell {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# Ungated clock leaves for the new flops
# ==========================================================================
# A leaf counts when its path back to the clock port passes buffers and
# inverters alone. A leaf behind a clock gate, such as the bridge's
# capture gate, pulses only when its gate is enabled.
proc clock_path {net port} {
  set path {}
  set kind ungated
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [list $kind $path] }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return [list none $path] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set kind gated
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
    } else {
      return [list none $path]
    }
    set path [linsert $path 0 [$inst getName]]
    set net [$input getNet]
    if {$net eq "NULL"} { return [list none $path] }
  }
}

# The ungated leaf of a clock nearest to the registers that the new flops
# serve
proc nearest_leaf {port anchors} {
  global block dbu touched_nets
  set anchor_insts {}
  foreach name $anchors { lappend anchor_insts [register_inst $name] }
  set anchor_x 0
  set anchor_y 0
  foreach inst $anchor_insts {
    lassign [centre $inst] x y
    incr anchor_x $x
    incr anchor_y $y
  }
  set anchor_x [expr {$anchor_x / [llength $anchor_insts]}]
  set anchor_y [expr {$anchor_y / [llength $anchor_insts]}]

  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![sequential $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    set name [[$iterm getNet] getName]
    if {![dict exists $leaves $name] || $distance < [dict get $leaves $name]} { dict set leaves $name $distance }
  }
  set leaf NULL
  set best 0
  foreach name [lsort [dict keys $leaves]] {
    set net [$block findNet $name]
    lassign [clock_path $net $port] kind path
    if {$kind eq "none"} continue
    set distance [dict get $leaves $name]
    puts [format "eco3: leaf %s of %s, %s through %s, nearest flop %.1f um from the served registers" \
      $name $port $kind [join $path " "] [expr {$distance / double($dbu)}]]
    if {$kind eq "ungated" && ($leaf eq "NULL" || $distance < $best)} {
      set leaf $net
      set best $distance
    }
  }
  if {$leaf eq "NULL"} { error "eco3: no ungated leaf of $port" }
  puts "eco3: new flops of $port on the ungated leaf [$leaf getName]"
  dict set touched_nets [$leaf getName] 1
  return [list $leaf $anchor_x $anchor_y]
}

# A new cell that no placed cell pulls goes beside the hclk registers
set clock_leaves [dict create]
foreach port [lsort [dict keys $eco3(clock_anchor)]] {
  lassign [nearest_leaf $port [dict get $eco3(clock_anchor) $port]] leaf x y
  dict set clock_leaves $port $leaf
  if {$port eq "hclk"} {
    set anchor_x $x
    set anchor_y $y
  }
}

# ==========================================================================
# Cones and flops from the patched synthesis
# ==========================================================================
set ties [dict create]
proc constant_net {value} {
  global ties eco3 new_insts
  if {![dict exists $ties $value]} {
    set master [expr {$value ? $eco3(tie_hi) : $eco3(tie_lo)}]
    set pin    [expr {$value ? "H" : "L"}]
    set name   [expr {$value ? "eco3_tie_hi" : "eco3_tie_lo"}]
    set tie [new_inst $master $name]
    set net [new_net "eco3_constant_$value"]
    [$tie findITerm $pin] connect $net
    $tie setPlacementStatus PLACED
    lappend new_insts $tie
    dict set ties $value $net
  }
  return [dict get $ties $value]
}

proc reference_net {reference} {
  global clock_leaves
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set net [[ord::get_db_block] findNet [lindex $reference 1]]
      if {$net eq "NULL"} { set net [new_net [lindex $reference 1]] }
      return $net
    }
    reg   { return [pin_net [register_inst [lindex $reference 1]] [lindex $reference 2]] }
    port  { return [port_net [lindex $reference 1]] }
    const { return [constant_net [lindex $reference 1]] }
    clock {
      set port [lindex $reference 1]
      if {![dict exists $clock_leaves $port]} { error "eco3: no leaf chosen for clock $port" }
      return [dict get $clock_leaves $port]
    }
  }
  error "eco3: reference $reference"
}

proc connect_all {inst connections} {
  global touched_nets
  set master [[$inst getMaster] getName]
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [reference_net [lrange $connection 1 end]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: $master has no pin $pin" }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
  }
}

set new_insts {}
set flop_insts {}
foreach entry $eco3_flops {
  lassign $entry name master connections
  set inst [new_inst $master $name]
  connect_all $inst $connections
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  lappend flop_insts $inst
}
set cone_insts {}
foreach entry $eco3_cells {
  lassign $entry name master connections
  set inst [new_inst $master $name]
  connect_all $inst $connections
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  lappend cone_insts $inst
}

# The registers take the copied cones at their inputs, ahead of any hold
# buffers there
set targets {}
set old_nets {}
foreach entry $eco3_targets {
  lassign $entry name pin
  set register [register_inst $name]
  set head [data_head [$register findITerm $pin]]
  set old [$head getNet]
  $head disconnect
  $head connect [reference_net [lrange $entry 2 end]]
  dict set touched_nets [$old getName] 1
  dict set touched_nets [[$head getNet] getName] 1
  lappend old_nets $old
  lappend targets [list $register $pin]
  puts "eco3: [$register getName]/$pin takes the copied cone at [[$head getInst] getName]/[[$head getMTerm] getName]"
}
foreach inst [concat $cone_insts $flop_insts] {
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [llength [input_iterms $net]] == 0} {
    error "eco3: new cell [$inst getName] drives nothing"
  }
}

# ==========================================================================
# Cells of release 1.2 that the new cones replace
# ==========================================================================
# A cell whose output no longer reaches any pin or port goes, and so in
# turn do the cells that fed it alone. Registers and spare cells never do.
set logic_removed {}
set queue {}
foreach net $old_nets { lappend queue [$net getName] }
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  if {[llength [input_iterms $net]] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set name [$inst getName]
  if {[sequential $inst] || [string match spare_* $name] || ![dict exists $start_insts $name]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      dict set touched_nets [$input getName] 1
      lappend queue [$input getName]
    }
  }
  lappend logic_removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco3: [llength $logic_removed] cells of release 1.2 replaced by the new cones"

# ==========================================================================
# Revision bit 0 to its tie-high
# ==========================================================================
set from_inst [$block findInst $eco3(revision_from)]
set to_inst   [$block findInst $eco3(revision_to)]
if {$from_inst eq "NULL" || $to_inst eq "NULL"} { error "eco3: revision ties not found" }
set revision_net [pin_net $from_inst L]
if {[[$to_inst findITerm H] getNet] ne "NULL"} { error "eco3: $eco3(revision_to)/H is already connected" }
[$from_inst findITerm L] disconnect
[$to_inst findITerm H] connect $revision_net
dict set touched_nets [$revision_net getName] 1
puts "eco3: [$revision_net getName] from $eco3(revision_from)/L to $eco3(revision_to)/H"

# ==========================================================================
# Places of the new cells
# ==========================================================================
# Each new cell goes to the mean of the pins it joins on nets of few loads:
# cells of release 1.2 first, then its new neighbours too.
proc pull {inst only_start} {
  global eco3 start_insts
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set others [$net getITerms]
    if {[llength $others] > $eco3(pull_fanout) + 1} continue
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$only_start && ![dict exists $start_insts [$other_inst getName]]} continue
      lassign [centre $other_inst] ox oy
      incr x $ox
      incr y $oy
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach inst $new_insts {
  set place [pull $inst 1]
  if {$place eq ""} { set place [list $anchor_x $anchor_y] }
  $inst setLocation {*}$place
}
for {set round 0} {$round < $eco3(place_rounds)} {incr round} {
  foreach inst $new_insts {
    set place [pull $inst 0]
    if {$place ne ""} { $inst setLocation {*}$place }
  }
}

# ==========================================================================
# Windows: fill and decap out, new cells placed, every other cell fixed
# ==========================================================================
set half [expr {round($eco3(window_um) * $dbu / 2)}]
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
puts "eco3: [llength $windows] windows of $eco3(window_um) um, [llength $removed] fill and decap cells out"

proc moved_count {label} {
  global start_insts
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst getLocation] ne [lindex [dict get $start_insts $name] 1]} { incr moved }
  }
  puts "eco3: $moved cells moved after $label"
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
      error "eco3: [$inst getName] was legalized outside its window"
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

proc touch_nets {insts} {
  global touched_nets
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched_nets [$net getName] 1 }
    }
  }
}

moved_count edits
legalize $new_insts
moved_count legalize
touch_nets $new_insts
reroute
puts "eco3: [dict size $touched_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $out/eco3.congestion.rpt

# ==========================================================================
# Local repair on global routes
# ==========================================================================
# Only the copied cells can be sized and only their nets buffered: the new
# flops, the ties and every cell and net of release 1.2 are untouchable for
# the stage's run, and no flag is left in the database.
estimate_parasitics -global_routing
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach inst $cone_insts {
  unset_dont_touch [get_cells [$inst getName]]
  unset_dont_touch [get_nets [[[output_iterm $inst] getNet] getName]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco3(setup_margin)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco3(hold_margin) {*}$hold_tool_args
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
puts "eco3: repair added [llength $repair_insts] cells"
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
add_windows $repair_insts
legalize [concat $new_insts $repair_insts]
moved_count "second legalize"
touch_nets [concat $new_insts $repair_insts]
lappend cone_insts {*}$repair_insts
reroute
global_route -end_incremental -congestion_report_file $out/eco3.congestion.rpt

# ==========================================================================
# Fill back and detailed route
# ==========================================================================
filler_placement $rt(fill_cells)
global_connect
detailed_route -output_drc $out/eco3.drc.rpt -bottom_routing_layer $rt(bottom_layer) \
  -top_routing_layer $rt(top_layer) -verbose 1
check_antennas -report_file $out/eco3.antenna.rpt

# ==========================================================================
# Results, for the shift hold pass
# ==========================================================================
# Release 1.2's cells and those that the change removed, to be compared by
# the pass that ends the stage
set file [open $out/eco3_start.txt w]
dict for {name start} $start_insts {
  puts $file [list $name [lindex $start 0] {*}[lindex $start 1]]
}
close $file
set file [open $out/eco3_replaced.txt w]
foreach entry $logic_removed { puts $file $entry }
close $file
puts "eco3: [llength $flop_insts] flops, [dict size $ties] ties, [llength $cone_insts] copied gates and repair cells\
  added; [llength $logic_removed] cells replaced"
puts "eco3: [llength $removed] fill and decap cells out of the windows, [dict size $touched_nets] nets rerouted"
write_db $out/eco3_cells.odb

load_extraction eco3_cells
report_stage eco3_cells
set endpoints {}
foreach target $targets {
  lassign $target register pin
  lappend endpoints [get_pins [$register getName]/$pin]
}
report_checks -to $endpoints -path_delay max -corner slow -format end > $out/eco3.endpoints.rpt
report_checks -to $endpoints -path_delay min -corner fast -format end >> $out/eco3.endpoints.rpt
