# ==========================================================================
# rel2_spares.tcl : release 2.0 spare clusters in the legal placement
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ==========================================================================
# Cluster sites
# ==========================================================================
write_def $out/spares_legal.def
set spare_lefs {}
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32
             fakeregfile_128x64} {
  lappend spare_lefs --lef $platform/lef/$lef.lef
}
puts [exec python3 [file join [file dirname [info script]] rel2_spares.py] --def $out/spares_legal.def \
        {*}$spare_lefs --out $out/spares_sites.tcl]
source $out/spares_sites.tcl

# ==========================================================================
# Cells on their sites
# ==========================================================================
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}

set clusters [dict create]
set targets  [dict create]
foreach entry $rel2_spares {
  lassign $entry name master x y
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "rel2_spares: no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} { error "rel2_spares: instance $name exists" }
  if {![dict exists $row_orient $y]} { error "rel2_spares: $name at y $y is off the rows" }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  regexp {^(spare_\d+)_} $name -> cluster
  dict lappend clusters $cluster $inst
  dict set targets $name [list $x $y]
}

# ==========================================================================
# Ties and clocks
# ==========================================================================
# Every input sits on the cluster's tie-low, but for the set pins of the
# set-and-clear flops, which go to the tie-high. Those flops are then held
# in clear with their outputs open, and a metal fix that builds a reset
# synchronizer moves RESETN to its reset and D to the tie-high. Spare clock
# pins go on the ungated root net of clk, so that the tree builder hangs
# them on the nearest ungated leaf.
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { error "rel2_spares: no clk port net" }
set clock_net [$clock_term getNet]

set tied_inputs 0
set clocked_flops 0
dict for {cluster insts} $clusters {
  if {[llength $insts] != 15} { error "rel2_spares: $cluster has [llength $insts] cells" }
  set tie_lo [$block findInst ${cluster}_tie]
  set tie_hi [$block findInst ${cluster}_tie_hi]
  if {$tie_lo eq "NULL" || $tie_hi eq "NULL"} { error "rel2_spares: $cluster lacks a tie" }
  # The tie-high's net takes another name than the cell, because a
  # netlist reader refuses a wire and a cell of one name.
  set low  [odb::dbNet_create $block ${cluster}_tie_lo]
  set high [odb::dbNet_create $block ${cluster}_high]
  [$tie_lo findITerm L] connect $low
  [$tie_hi findITerm H] connect $high
  foreach inst $insts {
    if {$inst eq $tie_lo || $inst eq $tie_hi} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
        incr clocked_flops
      } elseif {$pin eq "SETN"} {
        $iterm connect $high
        incr tied_inputs
      } else {
        $iterm connect $low
        incr tied_inputs
      }
    }
  }
}

# ==========================================================================
# Legalization
# ==========================================================================
detailed_placement
check_placement

set moved 0
set moved_most 0
dict for {name location} $start {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} { incr moved }
  set moved_most [expr {max($moved_most, $distance)}]
}
set spare_most 0
set spare_moved 0
dict for {name location} $targets {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} { incr spare_moved }
  set spare_most [expr {max($spare_most, $distance)}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "spares: legalization moved %d of %d placed cells (at most %.3f um) and %d of %d spare cells (at most %.3f um)" \
  $moved [dict size $start] [expr {double($moved_most) / $dbu}] $spare_moved [dict size $targets] \
  [expr {double($spare_most) / $dbu}]]
puts "spares: [dict size $clusters] clusters, [dict size $targets] cells, $tied_inputs inputs tied,\
  $clocked_flops flops on [$clock_net getName]"

# ==========================================================================
# Spares out of the later repairs
# ==========================================================================
# The tree builder and the repairs give a tie's loads ties of their own
# where a tie holds many pins, which would scatter a cluster's tie nets.
# The flags are kept in the database through the later stages, and the
# final stage clears them so that a metal fix can rewire the spares.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets {spare_*_tie_lo spare_*_high}]
