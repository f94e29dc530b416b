# ==========================================================================
# eco1.tcl : release 1.1 BIST start change on routed 1.0
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

foreach name {ECO1_START} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco1: $name is not set" }
}

read_db $::env(ECO1_START)
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

load_extraction eco1_before
puts [format "eco1: before, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Cells and wires of release 1.0, to tell them from the ECO's own
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==========================================================================
# Netlist queries
# ==========================================================================
proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# The one register of the RTL name, and the net of its output QN. The scan
# flops have QN only, so the net carries the inverse of the register. The
# database keeps the brackets of a bus bit escaped.
proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [sequential $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc output_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend result $iterm }
  }
  return $result
}

# Registers whose data inputs a net reaches through logic
proc registers_reached {net} {
  set reached [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[[$iterm getMTerm] getName] ni {SI SE CLK}} { dict set reached [$inst getName] 1 }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach out [output_iterms $inst] {
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return [dict keys $reached]
}

# Gate inputs on a net, through its buffers, that feed only registers of
# the given prefix. A gate that feeds those and others stops the stage,
# since the change could not be made on that net alone.
proc loads_feeding_only {net prefix} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} continue
    set master [[$inst getMaster] getName]
    set out [lindex [output_iterms $inst] 0]
    if {[string match BUF* $master]} {
      lappend result {*}[loads_feeding_only [$out getNet] $prefix]
      continue
    }
    set inside 0
    set outside 0
    foreach name [registers_reached [$out getNet]] {
      if {[string first $prefix $name] == 0} { incr inside } else { incr outside }
    }
    if {$inside > 0 && $outside > 0} {
      error "eco1: [$inst getName]/[[$iterm getMTerm] getName] feeds $prefix and other registers"
    }
    if {$inside > 0} { lappend result $iterm }
  }
  return $result
}

# ==========================================================================
# Registers of the change
# ==========================================================================
set enable_reg  [register_inst u_regs.enable]
set ahb_reg     [register_inst u_regs.bist_start_ahb]
set armed_reg   [register_inst u_mbist.armed_q]
set request_reg [register_inst u_mbist.u_request_sync.q]
set ready_reg   [register_inst u_ingress.ready_q]
set state_regs  {}
foreach bit {0 1 2} {
  lappend state_regs [register_inst "u_mbist.state_q\[$bit\]"]
}

set enable_n  [pin_net $enable_reg QN]
set ahb_n     [pin_net $ahb_reg QN]
set armed_n   [pin_net $armed_reg QN]
set request_n [pin_net $request_reg QN]

# Core reset, active high: the one gate on the second synchronizer stage's
# output, which also takes test_mode
set reset_reg [register_inst u_core_reset.stage_2]
set reset_loads {}
foreach iterm [[pin_net $reset_reg QN] getITerms] {
  if {[$iterm isInputSignal] && ![sequential [$iterm getInst]]} { lappend reset_loads [$iterm getInst] }
}
if {[llength $reset_loads] != 1} {
  error "eco1: [llength $reset_loads] gates on the core reset synchronizer"
}
set core_reset [[lindex [output_iterms [lindex $reset_loads 0]] 0] getNet]

# Accept logic of the controller: the gates that read ENABLE for the
# controller's registers alone
set enable_loads [loads_feeding_only $enable_n u_mbist.]
if {[llength $enable_loads] == 0} {
  error "eco1: no controller gate reads ENABLE"
}
foreach iterm $enable_loads {
  puts "eco1: controller reads ENABLE at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ==========================================================================
# Incremental global route from the routed wires
# ==========================================================================
set_global_routing_layer_adjustment $fp(signal_layers) $rt(adjustment)
global_route -start_incremental

# Nets that lose a load keep a wire to it until rerouted
set touched_nets [dict create]
foreach iterm $enable_loads {
  dict set touched_nets [[$iterm getNet] getName] 1
}

# ==========================================================================
# New cells
# ==========================================================================
# A TAP start counts as ENABLE = 0 for the controller, and the accept
# clears ENABLE and the ingress ready:
#   tap_start  = armed & request
#   start      = tap_start | ahb start
#   enable_n   = ~ENABLE | tap_start        (to the controller's accept)
#   accept_n   = ~(start & idle & enable_n)
#   ENABLE.D   = D & (accept_n | reset)
#   ready_q.D  = D & accept_n
set db [ord::get_db]
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
set new_insts {}
proc new_cell {master name pins anchors} {
  global new_insts
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco1: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
    $iterm connect $net
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    set box [$anchor getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  return $inst
}

set tap_start_net   [new_net eco1_tap_start]
set start_net       [new_net eco1_start]
set idle_net        [new_net eco1_idle]
set bist_enable_net [new_net eco1_enable_n]
set accept_net      [new_net eco1_accept_n]

new_cell $eco1(cells,nor2) eco1_tap_start_gate \
  [dict create A $armed_n B $request_n Y $tap_start_net] [list $armed_reg $request_reg]
new_cell $eco1(cells,oai21) eco1_start_gate \
  [dict create A1 $armed_n A2 $request_n B $ahb_n Y $start_net] [list $armed_reg $request_reg $ahb_reg]
new_cell $eco1(cells,or2) eco1_enable_gate \
  [dict create A $enable_n B $tap_start_net Y $bist_enable_net] [list $enable_reg $armed_reg]
new_cell $eco1(cells,and3) eco1_idle_gate \
  [dict create A [pin_net [lindex $state_regs 0] QN] B [pin_net [lindex $state_regs 1] QN] \
     C [pin_net [lindex $state_regs 2] QN] Y $idle_net] $state_regs
new_cell $eco1(cells,nand3) eco1_accept_gate \
  [dict create A $start_net B $idle_net C $bist_enable_net Y $accept_net] [list $armed_reg $ahb_reg]

# The controller's accept reads the new enable
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $bist_enable_net
}

# Data inputs of ENABLE and of the ingress ready
proc insert_on_d {reg master name pins} {
  set iterm [$reg findITerm D]
  set old [$iterm getNet]
  set net [new_net "${name}_d"]
  $iterm disconnect
  $iterm connect $net
  dict set pins Y $net
  foreach {pin value} $pins {
    if {$value eq "D"} { dict set pins $pin $old }
  }
  return [new_cell $master $name $pins [list $reg]]
}
insert_on_d $enable_reg $eco1(cells,oa21) eco1_enable_clear [dict create A1 $accept_net A2 $core_reset B D]
insert_on_d $ready_reg  $eco1(cells,and2) eco1_ready_clear  [dict create A D B $accept_net]

# ==========================================================================
# Window: fill and decap out, new cells placed, every other cell fixed
# ==========================================================================
# The routed database has fill in every free site, so the new cells get
# room only where fill and decap are taken out, around each of them.
set half [expr {round($eco1(window_um) * $dbu / 2)}]
set windows {}
foreach inst $new_insts {
  set location [$inst getLocation]
  lappend windows [list [expr {[lindex $location 0] - $half}] [expr {[lindex $location 1] - $half}] \
                        [expr {[lindex $location 0] + $half}] [expr {[lindex $location 1] + $half}]]
}
proc in_windows {box} {
  global windows
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
set removed {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[in_windows [$inst getBBox]]} {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
puts "eco1: [llength $windows] windows of $eco1(window_um) um, [llength $removed] fill and decap cells out"

proc moved_count {label} {
  global start_insts
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst getLocation] ne [lindex [dict get $start_insts $name] 1]} { incr moved }
  }
  puts "eco1: $moved cells moved after $label"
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
      error "eco1: [$inst getName] was legalized outside its window"
    }
  }
}

proc reroute {insts} {
  global touched_nets
  set block [ord::get_db_block]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] 1 }
    }
  }
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

moved_count edits
legalize $new_insts
moved_count legalize
reroute $new_insts
puts "eco1: [dict size $touched_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $out/eco1.congestion.rpt

# ==========================================================================
# Local repair on global routes
# ==========================================================================
# Every cell and net of release 1.0 is untouchable, so repair can only size
# the new cells and buffer the new nets. Cells it adds get windows too.
estimate_parasitics -global_routing
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [string match eco1_* [$net getName]]} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco1(setup_margin)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco1(hold_margin) {*}$hold_tool_args
set_dont_use $hold_cells
# The repair makes room for the cells it sizes or adds by moving their
# neighbours, whatever is untouchable. Those go back to their places, and
# legalization below finds the new cells room in their windows.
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
puts "eco1: repair added [llength $repair_insts] cells"
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
if {[llength $repair_insts] > 0} {
  foreach inst $repair_insts {
    set location [$inst getLocation]
    lappend windows [list [expr {[lindex $location 0] - $half}] [expr {[lindex $location 1] - $half}] \
                          [expr {[lindex $location 0] + $half}] [expr {[lindex $location 1] + $half}]]
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[in_windows [$inst getBBox]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  legalize [concat $new_insts $repair_insts]
  moved_count "second legalize"
  lappend new_insts {*}$repair_insts
  reroute $new_insts
}
global_route -end_incremental -congestion_report_file $out/eco1.congestion.rpt

# ==========================================================================
# Fill back and detailed route
# ==========================================================================
filler_placement $rt(fill_cells)
global_connect
detailed_route -output_drc $out/eco1.drc.rpt -bottom_routing_layer $rt(bottom_layer) \
  -top_routing_layer $rt(top_layer) -verbose 1
check_antennas -report_file $out/eco1.antenna.rpt

# ==========================================================================
# Cells of release 1.0 no longer in place
# ==========================================================================
# Fill and decap cells in the windows are taken out and put back by the
# fill step, which names each by its row and site. Those that come back
# unchanged are frozen as before; the rest are listed for the sign-off.
set file [open $out/eco1_removed.txt w]
set changed 0
dict for {name start} $start_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $file "$name [lindex $start 0] removed"
    incr changed
  } elseif {[[$inst getMaster] getName] ne [lindex $start 0] || [$inst getLocation] ne [lindex $start 1]} {
    puts $file "$name [lindex $start 0] replaced by [[$inst getMaster] getName]"
    incr changed
  }
}
close $file
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { incr added }
}
puts "eco1: [llength $removed] fill and decap cells out of the windows, $changed not put back as they were,\
  $added cells added, [dict size $touched_nets] nets rerouted"

# ==========================================================================
# Results
# ==========================================================================
write_db      $out/eco.odb
write_def     $out/eco.def
write_verilog $out/eco.v

load_extraction eco
report_stage eco1
set endpoints {}
foreach reg [concat [list $enable_reg $ready_reg] $state_regs] {
  lappend endpoints [get_pins [$reg getName]/D]
}
report_checks -to $endpoints -path_delay max -corner slow -format end > $out/eco1.endpoints.rpt
report_checks -to $endpoints -path_delay min -corner fast -format end >> $out/eco1.endpoints.rpt
