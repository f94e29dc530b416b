# ==========================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==========================================================================
# Sourced after the first global placement. Scan cells are sorted by clock
# domain (clk, hclk, tck) and, within a domain, along a short path through
# their places. The list is cut into chains of equal length, so that only
# the chains at a domain boundary cross domains, each through a lockup
# latch.

# ==========================================================================
# Clock domain of a clock pin
# ==========================================================================
# Walks from a clock pin back through clock gates, buffers and inverters to
# a clock port. Returns the port name, the active edge (rise or fall) and
# whether a clock gate lies on the way.
proc clock_source {iterm} {
  set edge rise
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {} }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $edge $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return {} }
    set master [[[$driver getInst] getMaster] getName]
    set inst   [$driver getInst]
    switch -regexp -- $master {
      {^ICG}         { set net [[$inst findITerm CLK] getNet]
                       set gated 1 }
      {^(BUF|HB)}    { set net [[$inst findITerm A] getNet] }
      {^INV}         { set net [[$inst findITerm A] getNet]
                       set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
      default        { return {} }
    }
  }
  return {}
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==========================================================================
# Stitching
# ==========================================================================
proc stitch_scan_chains {block chain_count report} {
  set db      [ord::get_db]
  set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_en [$block findNet scan_en]

  # Scan cells by domain
  # An element is {name x y domain edge kind}. The TAP's asynchronously
  # cleared flops already form a chain in the RTL and go in as one element.
  set elements {}
  set tap_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[regexp {^DFFASRHQN} $master] && [string match u_tap.* $name]} {
      lappend tap_flops $inst
      continue
    }
    if {![regexp {^SDF[HL]x} $master]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { error "scan_stitch: no clock port found for $name" }
    lassign $source domain edge
    if {[string match SDFL* $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    lassign [instance_centre $inst] x y
    lappend elements [list $name $x $y $domain $edge flop]
  }
  if {[llength $tap_flops] != 9} {
    error "scan_stitch: [llength $tap_flops] asynchronously cleared TAP flops, 9 expected"
  }

  # The TAP chain enters at state_q[0] and leaves at request_q.
  set tap_first [$block findInst {u_tap.state_q[0]$_DFF_PP1_}]
  set tap_last  ""
  foreach inst $tap_flops {
    if {[string match {u_tap.request_q$*} [$inst getName]]} { set tap_last $inst }
  }
  if {$tap_first eq "NULL" || $tap_last eq ""} { error "scan_stitch: TAP chain ends not found" }
  lassign [instance_centre $tap_first] x y
  lappend elements [list tap_chain $x $y tck rise tap]

  # Placement order
  # Groups in the order clk, hclk, tck, rising edge before falling within a
  # domain. The TAP chain comes last, behind the falling-edge TDO flop: a
  # chain that ended on TDO would give the tester's budget only half a
  # period. Within a group the cells follow a short path through their
  # places, which scan_order.py finds.
  set lines {}
  set index 0
  foreach element $elements {
    lassign $element name x y domain edge kind
    set rank [lsearch -exact {clk hclk tck} $domain]
    if {$rank < 0} { error "scan_stitch: $name is clocked from $domain" }
    set group [expr {$rank * 3 + ($edge eq "fall") + 2 * ($kind eq "tap")}]
    lappend lines [list $group $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  set text ""
  foreach line [lsort -integer -index 0 $lines] {
    lassign $line group index x y
    append text [format "%d %.3f %.3f %d\n" $index $x $y $group]
  }
  set order [exec python3 [file join [file dirname [info script]] scan_order.py] << $text]
  set ordered [lmap index $order { lindex $elements $index }]
  if {[llength $ordered] != [llength $elements]} {
    error "scan_stitch: the order holds [llength $ordered] of [llength $elements] cells"
  }

  # Chain lengths
  # The TAP element holds nine cells.
  set total 0
  foreach element $ordered {
    incr total [expr {[lindex $element 5] eq "tap" ? 9 : 1}]
  }
  set chains {}
  set current {}
  set length 0
  foreach element $ordered {
    lappend current $element
    incr length [expr {[lindex $element 5] eq "tap" ? 9 : 1}]
    set index  [llength $chains]
    set target [expr {($total * ($index + 1) + $chain_count - 1) / $chain_count}]
    if {$length >= $target && $index < $chain_count - 1} {
      lappend chains $current
      set current {}
    }
  }
  lappend chains $current
  if {[llength $chains] != $chain_count} {
    error "scan_stitch: [llength $chains] chains built, $chain_count asked"
  }

  # No chain may end on a synchronizer's first stage: such a flop would
  # drive a scan output beside its second stage. It trades places with the
  # cell before it.
  set fixed {}
  foreach chain $chains {
    set last [lindex $chain end]
    if {[string match {*.meta$*} [lindex $last 0]]} {
      set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    lappend fixed $chain
  }
  set chains $fixed

  # Connections
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set mux_master   [$db findMaster AO21x1_ASAP7_75t_L]
  set latches 0
  set file [open $report w]
  puts $file [format "%-6s %-12s %-12s %s" "#chain" scan_in scan_out length]
  set chain_index 0
  foreach chain $chains {
    set in_port  [$block findBTerm "scan_in\[$chain_index\]"]
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: scan ports of chain $chain_index missing" }
    set previous_net    [$in_port getNet]
    set previous_domain ""
    set previous_clock  ""
    set lines {}
    set length 0
    foreach element $chain {
      lassign $element name x y domain edge kind

      # Lockup latch on the launching clock, transparent while it is low
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch_name "scan_lockup_${chain_index}_${latches}"
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "${latch_name}.q"]
        [$latch findITerm Q] connect $previous_net
        lappend lines [format "  lockup %-48s %s" $latch_name $previous_domain]
        incr latches
      }

      if {$kind eq "tap"} {
        # The tie of the TAP chain input was folded into state_q[0]'s
        # next-state logic, which is low while scan_en is high. An AO21
        # adds the chain input back as (scan_en and input) or next state.
        set d_pin  [$tap_first findITerm D]
        set d_net  [$d_pin getNet]
        set mux    [odb::dbInst_create $block $mux_master "scan_tap_entry"]
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        $d_pin disconnect
        [$mux findITerm A1] connect $scan_en
        [$mux findITerm A2] connect $previous_net
        [$mux findITerm B]  connect $d_net
        set entry_net [odb::dbNet_create $block "scan_tap_entry.y"]
        [$mux findITerm Y] connect $entry_net
        $d_pin connect $entry_net
        set previous_net   [[$tap_last findITerm QN] getNet]
        set previous_clock [[$tap_last findITerm CLK] getNet]
        lappend lines [format "  tap    %-48s %s %s 9" [$tap_first getName] $domain $edge]
        incr length 9
      } else {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set qn [$inst findITerm QN]
        set previous_net   [$qn getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        lappend lines [format "  flop   %-48s %s %s" $name $domain $edge]
        incr length
      }
      set previous_domain $domain
    }

    # The scan output was tied low; it now takes the last cell's output.
    set tie_net [$out_port getNet]
    foreach iterm [$tie_net getITerms] { $iterm disconnect }
    $out_port disconnect
    $out_port connect $previous_net
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }

    puts $file [format "%-6d %-12s %-12s %d" $chain_index [$in_port getName] [$out_port getName] $length]
    foreach line $lines { puts $file $line }
    incr chain_index
  }
  close $file

  # Ties left without a load
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
  }

  # Self loops left by the swap
  set loops 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set qn [$inst findITerm QN]
    if {[$si getNet] ne "NULL" && [$si getNet] eq [$qn getNet]} { incr loops }
  }
  if {$loops > 0} { error "scan_stitch: $loops scan cells still read their own output" }

  puts "scan_stitch: $chain_count chains, $total cells, $latches lockup latches, chains in $report"
}
