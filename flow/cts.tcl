# ==========================================================================
# cts.tcl : clock trees, constraints re-read, timing and hold repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $out/place.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)

set block [ord::get_db_block]

# ==========================================================================
# Macro clock pins off the tree
# ==========================================================================
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off now
# and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ==========================================================================
# Clock trees
# ==========================================================================
# The platform estimates clock wires at the resistance of the lower
# layers. The tree runs on M5 and above, so it is estimated on M5.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# A hook may add the layout tool's own options.
set cts_tool_args {}
if {[info exists ::env(FLOW_HOOK_CTS)] && $::env(FLOW_HOOK_CTS) ne ""} {
  source $::env(FLOW_HOOK_CTS)
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  {*}$cts_tool_args

# ==========================================================================
# Macro clock pins on the register tree
# ==========================================================================
# Each macro gets a buffer of its own beside its clock pin, driven by the
# net that drives the nearest ungated leaf buffer of its clock, or by a net
# cts(macro_levels_up) levels above it, so that the macro is clocked ahead
# of the registers that launch into it. A macro pin hung straight on a leaf
# net came 90 to 130 ps after the registers around it, over the wire to the
# pin edge, and took about eight hold buffers on every input.
source [file join [file dirname [info script]] scan_stitch.tcl]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks 0
  foreach load [[$output getNet] getITerms] {
    if {[regexp {^S?DF} [[[$load getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks == 0} continue
  set source [clock_source $output]
  if {[lindex $source 1] ne "rise" || [lindex $source 2]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list [$input getNet] [lindex $source 0] $x $y]
}

# Registers below a clock net, through tree buffers and clock gates, and
# the mean of their late clock arrival at the slow corner
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(S?DF|ASYNC_DF|DHL|DLL)} $master]} {
      lappend pins $iterm
      continue
    }
    if {![regexp {^(BUF|ICG)} $master]} continue
    foreach output {Y GCLK} {
      set next [$inst findITerm $output]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend pins {*}[tree_registers [$next getNet]]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set db [ord::get_db]
set buffers {}

foreach item $macro_clocks {
  lassign $item iterm root
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found px py
  if {!$found} { lassign [$macro getLocation] px py }
  if {![dict exists $buffers [$macro getName]]} {
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf net source x y
      if {$source ne $root} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "cts: no leaf of $root for [$macro getName]" }

    # Levels toward the root
    for {set level 0} {$level < $cts(macro_levels_up)} {incr level} {
      set driver [$best getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
      set best [[[$driver getInst] findITerm A] getNet]
    }

    set name   "macro_clock_[dict size $buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster $cts(macro_buffer)] $name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "$name.clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set buffers [$macro getName] $net
    puts [format "cts: %s driven from %s" $name [$best getName]]
  }
  $iterm connect [dict get $buffers [$macro getName]]
  puts [format "cts: %s/%s on %s" [$macro getName] [[$iterm getMTerm] getName] [[dict get $buffers [$macro getName]] getName]]
}

# ==========================================================================
# Branches that drive macro clock buffers
# ==========================================================================
# A net that takes macro clock buffers drives them on top of the branch
# that the tree builder balanced. Where cts(macro_driver_restore) is set,
# the mean late arrival of the registers below each such net is taken at
# the slow corner with the macro buffers off, and the net's driver then
# takes the size, among the tree's buffers, that brings it closest to that
# value with them on.
if {[info exists cts(macro_driver_restore)] && $cts(macro_driver_restore)} {
  set hung {}
  dict for {macro net} $buffers {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    dict lappend hung [[$input getNet] getName] $input
  }
  set_propagated_clock [all_clocks]
  dict for {name inputs} $hung {
    foreach input $inputs { $input disconnect }
  }
  estimate_parasitics -placement
  set restore_before {}
  dict for {name inputs} $hung {
    dict set restore_before $name [mean_arrival [tree_registers [$block findNet $name]]]
  }
  dict for {name inputs} $hung {
    foreach input $inputs { $input connect [$block findNet $name] }
  }
  estimate_parasitics -placement
  dict for {name before} $restore_before {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      puts [format "cts: %s kept, its driver is no tree buffer" $name]
      continue
    }
    set inst [$driver getInst]
    set registers [tree_registers $net]
    set first [[$inst getMaster] getName]
    set loaded [mean_arrival $registers]
    set best_master $first
    set best_error inf
    foreach master [concat $cts(buffers) $cts(root_buffer)] {
      replace_cell [$inst getName] $master
      estimate_parasitics -placement
      set after [mean_arrival $registers]
      if {abs($after - $before) < $best_error} {
        set best_error [expr {abs($after - $before)}]
        set best_master $master
        set best_after $after
      }
    }
    replace_cell [$inst getName] $best_master
    puts [format "cts: %s %s -> %s: %d registers at %.1f ps before the macros, %.1f with them, %.1f resized" \
      [$inst getName] $first $best_master [llength $registers] $before $loaded $best_after]
  }
  estimate_parasitics -placement
}

restitch_scan_chains $block $scan(chains) $out/scan_chains_cts.txt
detailed_placement

# ==========================================================================
# Constraints again, with the tree in place
# ==========================================================================
# Port budgets count from the mean arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts(hold_margin) {*}$hold_tool_args
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage cts
report_clock_skew > $out/cts.skew.rpt

write_db  $out/cts.odb
write_def $out/cts.def
