# ==========================================================================
# eco2_metal.tcl : metal-only pin moves, changed nets rerouted
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco2_metal_settings.tcl]

foreach name {ECO2M_START ECO2M_EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco2m: $name is not set" }
}

# The held nets are made special further down. That works on a design read
# from DEF, and crashes on one read from the database.
if {[file extension $::env(ECO2M_START)] ne ".def"} {
  error "eco2m: the start layout must be a DEF, not $::env(ECO2M_START)"
}

read_def $::env(ECO2M_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

load_extraction eco2m_before
puts [format "eco2m: before, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# ==========================================================================
# Pin moves
# ==========================================================================
# Each line of the list names a pin and the pin whose start net it takes,
# or - to leave it open. Every net is looked up before the first change,
# so two pins can swap nets. Names keep the database's escapes.
proc find_pin {block name} {
  set slash [string last / $name]
  set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} { error "eco2m: no instance for $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco2m: no pin $name" }
  return $iterm
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# An instance name with * stands for the nearest matching cell, to the
# cell of the source pin on its first line, whose outputs are all open:
# the nearest free spare of a kind, wherever the clusters were placed.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_free {block pattern anchor} {
  lassign [centre $anchor] x y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {!$free} continue
    lassign [centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco2m: no free cell matches $pattern" }
  puts [format "eco2m: %s is %s, %.1f um from %s" $pattern [$best getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}] [$anchor getName]]
  return [$best getName]
}

set moves {}
set chosen [dict create]
set file [open $::env(ECO2M_EDITS)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} continue
  if {[llength $words] != 2} { error "eco2m: '$line' needs a pin and a source pin" }
  lassign $words pin source
  set slash [string last / $pin]
  set pattern [string range $pin 0 [expr {$slash - 1}]]
  if {[string first * $pattern] >= 0} {
    if {![dict exists $chosen $pattern]} {
      if {$source eq "-"} { error "eco2m: $pin first needs a source pin to find the nearest cell" }
      set anchor [[find_pin $block $source] getInst]
      dict set chosen $pattern [nearest_free $block $pattern $anchor]
    }
    set pin [dict get $chosen $pattern][string range $pin $slash end]
  }
  if {[lsearch -exact -index 0 $moves $pin] >= 0} { error "eco2m: $pin is moved twice" }
  set iterm [find_pin $block $pin]
  set net NULL
  if {$source ne "-"} {
    set net [[find_pin $block $source] getNet]
    if {$net eq "NULL"} { error "eco2m: $source has no net to give $pin" }
  }
  lappend moves [list $pin $iterm [$iterm getNet] $net]
}
close $file
if {[llength $moves] == 0} { error "eco2m: $::env(ECO2M_EDITS) holds no pin move" }

# Worst paths through each net that a move touches, before any change
set names [dict create]
foreach move $moves {
  foreach net [lrange $move 2 3] {
    if {$net ne "NULL"} { dict set names [$net getName] 1 }
  }
}
set report $out/eco2m_before.changed_nets.rpt
file delete $report
foreach name [dict keys $names] {
  set file [open $report a]
  puts $file "Net $name"
  close $file
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} continue
  report_checks -through $net -path_delay max -corner slow -format end >> $report
  report_checks -through $net -path_delay min -corner fast -format end >> $report
}

set changed [dict create]
set cells [dict create]
foreach move $moves {
  lassign $move pin iterm old new
  foreach net [list $old $new] {
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} { error "eco2m: $pin would move the supply net [$net getName]" }
    if {[$net getNonDefaultRule] ne "NULL"} { error "eco2m: $pin would move [$net getName], which has a routing rule" }
    dict set changed [$net getName] $net
  }
  # An input left open would float, so an old gate keeps its inputs.
  if {$new eq "NULL" && [$iterm isInputSignal]} { error "eco2m: input $pin would be left open" }
  if {$old ne "NULL"} { $iterm disconnect }
  if {$new ne "NULL"} { $iterm connect $new }
  dict set cells [[$iterm getInst] getName] 1
  puts "eco2m: $pin from [net_name $old] to [net_name $new]"
}

# One driver a net
dict for {name net} $changed {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1} { error "eco2m: net $name has $drivers drivers after the moves" }
}

# ==========================================================================
# Old wiring that the leaving pins take with them
# ==========================================================================
# Each pin of a changed net is listed with its role and its shapes' box.
# The trim keeps the old wiring but for the unbranched run from each
# leaving pin, as far as it stays on the layers that the change may use,
# and names the point where the new pins join what is kept.
proc pin_box {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
  }
  set box [$iterm getBBox]
  return [list [join [lsort -unique $layers] ,] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set roles [dict create]
foreach move $moves {
  lassign $move pin iterm old new
  if {$old ne "NULL" && $old ne $new} { dict set roles [$old getName] $pin leave }
  if {$new ne "NULL" && $old ne $new} { dict set roles [$new getName] $pin join }
}
set file [open $out/eco2m_pins.txt w]
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $roles $name $pin]} { dict set roles $name $pin stay }
  }
  dict for {pin role} [dict get $roles $name] {
    puts $file "$name $pin $role [pin_box [find_pin $block $pin]]"
  }
  if {[llength [$net getBTerms]] > 0} { error "eco2m: net $name reaches a port, which the trim does not follow" }
}
close $file

set file [open $out/eco2m_changed_nets.txt w]
puts $file [join [dict keys $changed] "\n"]
close $file
puts "eco2m: [dict size $changed] changed nets: [dict keys $changed]"
puts "eco2m: [dict size $cells] cells with moved pins: [dict keys $cells]"

write_def $out/eco2m_patched_full.def
exec python3 [file join [file dirname [info script]] eco2_metal_def.py] trim \
  --patched $out/eco2m_patched_full.def --pins $out/eco2m_pins.txt \
  --lef $platform/lef/asap7_tech_1x_201209.lef --bottom-layer $eco2m(bottom_layer) \
  --top-layer $eco2m(top_layer) --out $out/eco2m_patched.def --kept $out/eco2m_kept.txt >@ stdout 2>@ stderr

# ==========================================================================
# Changed nets for the routing session
# ==========================================================================
# The kept wiring becomes special wiring of its own net, so the router
# neither moves it nor keeps clear of it. Where new pins join, the net is
# left with those pins and a port on the join point, and the router draws
# only the wire between them. The pins that stay are taken off the net
# for this session, and the kept ways into them are left out, since the
# router would read them as shorts to a pin of no net. A net that no pin
# joins is held with what it kept, or routed whole where it kept nothing.
set kept [dict create]
set targets [dict create]
set file [open $out/eco2m_kept.txt]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    rect - via - pin_via { dict lappend kept [lindex $words 1] [lreplace $words 1 1] }
    target               { dict set targets [lindex $words 1] [lrange $words 2 end] }
  }
}
close $file

set tech [ord::get_db_tech]
proc hold_kept {net shapes} {
  global block tech
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    switch [lindex $shape 0] {
      rect {
        lassign $shape - layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
      via - pin_via {
        lassign $shape kind name x y
        set via [$block findVia $name]
        if {$via eq "NULL"} { set via [$tech findVia $name] }
        if {$kind eq "via"} {
          odb::dbSBox_create $swire $via $x $y NONE
          continue
        }
        # Top metal of a way into a pin
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne [$via getTopLayer]} continue
          odb::dbSBox_create $swire [$via getTopLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        }
      }
    }
  }
}

set routed_nets {}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set joins 0
  foreach {pin role} [dict get $roles $name] {
    if {$role eq "join"} { incr joins }
  }
  if {$joins == 0 && [dict exists $kept $name]} {
    hold_kept $net [dict get $kept $name]
    $net setSpecial
    continue
  }
  lappend routed_nets $name
  if {![dict exists $targets $name]} continue
  foreach {pin role} [dict get $roles $name] {
    if {$role eq "stay"} { [find_pin $block $pin] disconnect }
  }
  lassign [dict get $targets $name] layer x y
  set layer [$tech findLayer $layer]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $net eco2m_join_$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
}
puts "eco2m: [llength $routed_nets] nets to route: $routed_nets"

# ==========================================================================
# Every other net held
# ==========================================================================
# The router moves the neighbours of the nets it routes, whatever their
# wire type or dont_touch, and leaves special nets alone. So every other
# signal net becomes special for this session, its shapes copied into
# special wires, and only the changed nets' new wiring leaves it.
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2m: $held nets held as special wiring"

# The router keeps a clock's non-default spacing only for a regular net.
# The changed nets take, for this session, a rule with the widest such
# spacing on each layer, so that they stay clear of every held clock wire.
# Widths stay the layers' own, because the patched layout gives the
# changed nets no rule.
set dbu  [$tech getDbUnitsPerMicron]
set bottom_level [[$tech findLayer $eco2m(bottom_layer)] getRoutingLevel]
set top_level    [[$tech findLayer $eco2m(top_layer)] getRoutingLevel]
set clearance {}
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set widest 0
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > $widest} { set widest [$layer_rule getSpacing] }
  }
  if {$widest > 0} { lappend clearance [$layer getName] [expr {double($widest) / $dbu}] }
}
if {[llength $clearance] > 0} {
  create_ndr -name eco2m_clearance -spacing $clearance -width *1
  foreach name $routed_nets {
    assign_ndr -ndr eco2m_clearance -net $name
  }
  puts "eco2m: changed nets routed with spacing $clearance"
}

# ==========================================================================
# Changed nets routed
# ==========================================================================
# The global router reads the held special wiring as blockages, finds M2
# to M4 closed in places and sends the changed nets round by tens of
# microns. Run without capacity limits, it keeps the guides to the short
# way, and the detailed router finds the tracks. It passes over a net that
# has special wiring of its own, so the kept wiring is added after it.
set insts [llength [$block getInsts]]
set_routing_layers -signal $eco2m(bottom_layer)-$eco2m(top_layer)
global_route -infinite_cap -congestion_report_file $out/eco2m.congestion.rpt
foreach name $routed_nets {
  if {[dict exists $kept $name]} { hold_kept [$block findNet $name] [dict get $kept $name] }
}
detailed_route -output_drc $out/eco2m_route.drc.rpt -bottom_routing_layer $eco2m(bottom_layer) \
  -top_routing_layer $eco2m(top_layer) -verbose 1

# Markers here are no verdict: the pins that stay are off their nets in
# this session. The spliced layout is checked whole by the next script.
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco2m: $markers router markers in the routing session, see $out/eco2m_route.drc.rpt"

# Only wiring is spliced back, so a cell that routing added would be lost.
if {[llength [$block getInsts]] != $insts} {
  error "eco2m: routing added [expr {[llength [$block getInsts]] - $insts}] cells"
}
write_def $out/eco2m_routed.def

# ==========================================================================
# New wiring into the patched layout
# ==========================================================================
exec python3 [file join [file dirname [info script]] eco2_metal_def.py] splice \
  --patched $out/eco2m_patched.def --routed $out/eco2m_routed.def \
  --nets $out/eco2m_changed_nets.txt --out $out/eco.def >@ stdout 2>@ stderr
