# ==========================================================================
# scan_stitch.tcl : scan chains stitched by placement and clock leaf
# ==========================================================================
# Sourced after the first global placement, to stitch, and again after the
# clock trees, to stitch once more in an order that keeps neighbours on one
# branch of the tree. Scan cells are sorted by clock domain (clk, hclk,
# tck), cut into chains of equal length and ordered by scan_order.py. Only
# the chains at a domain boundary cross domains, each through a lockup
# latch.

# ==========================================================================
# Clock domain and clock path of a clock pin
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

# Names of the clock nets from a clock pin up to the port, leaf first.
proc clock_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets [$net getName]
    if {[llength [$net getBTerms]] > 0} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG}            { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB|INV)}   { set net [[$inst findITerm A] getNet] }
      default           { break }
    }
  }
  return $nets
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# ==========================================================================
# Scan cells by domain
# ==========================================================================
# An element is {name x y domain edge kind clock_nets}. The TAP's
# asynchronously cleared flops already form a chain in the RTL and go in as
# one element. Returns the elements, the TAP chain's first and last flop.
proc scan_elements {block} {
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
    lappend elements [list $name $x $y $domain $edge flop [clock_path [$inst findITerm CLK]]]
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
  lappend elements [list tap_chain $x $y tck rise tap [clock_path [$tap_first findITerm CLK]]]
  return [list $elements $tap_first $tap_last]
}

# ==========================================================================
# Logic loads of a scan cell's output
# ==========================================================================
# The scan input of the next cell can join the output net anywhere, so the
# centres of the net's logic loads go to the ordering as well. Scan inputs,
# repeaters and the chain's own latches and entry cell are left out,
# because the stitch may move or remove them.
proc net_taps {block inst} {
  set net [[$inst findITerm QN] getNet]
  set taps {}
  if {$net eq "NULL"} { return $taps }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    if {[[$load getMaster] isBlock] || [is_repeater $load] || [string match scan_* [$load getName]]} continue
    lappend taps {*}[instance_centre $load]
  }
  return $taps
}

# ==========================================================================
# Chains and their order
# ==========================================================================
# Groups in the order clk, hclk, tck, rising edge before falling within a
# domain. The TAP chain comes last, behind the falling-edge TDO flop: a
# chain that ended on TDO would give the tester's budget only half a
# period. scan_order.py cuts the chains and orders each from its scan
# input to its scan output. With level costs it also weighs where the
# clock paths of two neighbours part.
proc order_scan_chains {block elements chain_count level_cost} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set text ""
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    append text "port $chain"
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { error "scan_stitch: no port $port" }
      set box [$bterm getBBox]
      append text [format " %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    append text "\n"
  }
  set by_name {}
  foreach element $elements {
    lassign $element name x y domain edge kind clocks
    set rank [lsearch -exact {clk hclk tck} $domain]
    if {$rank < 0} { error "scan_stitch: $name is clocked from $domain" }
    set group  [expr {$rank * 3 + ($edge eq "fall") + 2 * ($kind eq "tap")}]
    set weight [expr {$kind eq "tap" ? 9 : 1}]
    if {$level_cost eq ""} { set clocks {} }
    set taps {}
    if {$kind eq "flop"} {
      foreach {tap_x tap_y} [net_taps $block [$block findInst $name]] {
        lappend taps [format "%.3f %.3f" [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
      }
    }
    append text [format "cell %s %.3f %.3f %d %d %s | %s\n" $name [expr {$x / double($dbu)}] \
                   [expr {$y / double($dbu)}] $group $weight [join $clocks] [join $taps]]
    dict set by_name $name $element
  }

  set command [list python3 [file join [file dirname [info script]] scan_order.py]]
  if {$level_cost ne ""} { lappend command --level-cost {*}$level_cost }
  set order [exec {*}$command << $text]
  set chains [lrepeat $chain_count {}]
  set count 0
  foreach line [split $order "\n"] {
    set space [string first " " $line]
    if {$space < 0} continue
    set chain [string range $line 0 [expr {$space - 1}]]
    set name  [string range $line [expr {$space + 1}] end]
    lset chains $chain [concat [lindex $chains $chain] [list [dict get $by_name $name]]]
    incr count
  }
  if {$count != [llength $elements]} {
    error "scan_stitch: the order holds $count of [llength $elements] cells"
  }

  # No chain may end on a synchronizer's first stage, nor leave its domain
  # there: such a flop would drive a scan output or a lockup latch beside
  # its second stage. The nearest cell before it in its domain that is no
  # first stage moves to the segment's end.
  set fixed {}
  foreach chain $chains {
    for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
      set cell [lindex $chain $index]
      if {![string match {*.meta$*} [lindex $cell 0]]} continue
      set next [lindex $chain [expr {$index + 1}]]
      if {$next ne "" && [lindex $next 3] eq [lindex $cell 3]} continue
      set other [expr {$index - 1}]
      while {$other >= 0 && [string match {*.meta$*} [lindex $chain $other 0]]} { incr other -1 }
      if {$other < 0 || [lindex $chain $other 3] ne [lindex $cell 3]} {
        error "scan_stitch: [lindex $cell 0] has no other cell of its domain before it"
      }
      set moved [lindex $chain $other]
      set chain [linsert [lreplace $chain $other $other] $index $moved]
    }
    lappend fixed $chain
  }
  return $fixed
}

# ==========================================================================
# Connections
# ==========================================================================
# The net that feeds the first cell of a chain: the port's own net, or the
# output of its port buffer once there is one.
proc scan_head_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc connect_scan_chains {block chains tap_first tap_last report} {
  set db      [ord::get_db]
  set scan_en [$block findNet scan_en]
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
    set previous_net    [scan_head_net $in_port]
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
        set mux [$block findInst scan_tap_entry]
        if {$mux eq "NULL"} {
          set d_pin  [$tap_first findITerm D]
          set d_net  [$d_pin getNet]
          set mux    [odb::dbInst_create $block $mux_master scan_tap_entry]
          $mux setLocation $x $y
          $mux setPlacementStatus PLACED
          $d_pin disconnect
          [$mux findITerm A1] connect $scan_en
          [$mux findITerm B]  connect $d_net
          set entry_net [odb::dbNet_create $block "scan_tap_entry.y"]
          [$mux findITerm Y] connect $entry_net
          $d_pin connect $entry_net
        }
        [$mux findITerm A2] connect $previous_net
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

    # The scan output takes the last cell's output: through its port
    # buffer once there is one, in place of the tie before the first stitch.
    set port_net [$out_port getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer ne ""} {
      [$port_buffer findITerm A] connect $previous_net
    } else {
      foreach iterm [$port_net getITerms] { $iterm disconnect }
      $out_port disconnect
      $out_port connect $previous_net
      if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
      }
    }

    puts $file [format "%-6d %-12s %-12s %d" $chain_index [$in_port getName] [$out_port getName] $length]
    foreach line $lines { puts $file $line }
    incr chain_index
  }
  close $file
  return $latches
}

# Every scan cell must read another cell's output.
proc check_scan_loops {block} {
  set loops 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set qn [$inst findITerm QN]
    if {[$si getNet] ne "NULL" && [$si getNet] eq [$qn getNet]} { incr loops }
  }
  if {$loops > 0} { error "scan_stitch: $loops scan cells still read their own output" }
}

# ==========================================================================
# Stitching after the first global placement
# ==========================================================================
proc stitch_scan_chains {block chain_count report} {
  lassign [scan_elements $block] elements tap_first tap_last
  set chains  [order_scan_chains $block $elements $chain_count {}]
  set latches [connect_scan_chains $block $chains $tap_first $tap_last $report]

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

  check_scan_loops $block
  puts "scan_stitch: $chain_count chains, [llength $elements] elements, $latches lockup latches, chains in $report"
}

# ==========================================================================
# Stitching again after the clock trees
# ==========================================================================
# Neighbours on different branches of the tree see the derate of the clock
# paths below the branch point. On the routed layout a link within one
# leaf took no hold buffer, a link between two leaves of one buffer took
# half a buffer on average, and a link that parts higher took one to two.
# Each buffer added about 0.6 um of scan wire, which sets the extra cost
# of a link, in micrometres, by the level at which the clock paths part.
# Higher costs kept more links within a leaf but lengthened the chains by
# more than the buffers saved.
set scan_level_cost {0 0.3 0.6 0.8 1.0}

proc restitch_scan_chains {block chain_count report} {
  lassign [scan_elements $block] elements tap_first tap_last

  # Old links off
  # The nets that lose a scan load are kept by name. Lockup latches are
  # made again where the new order crosses domains.
  set loose {}
  set latches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      set pin [$inst findITerm SI]
    } elseif {$name eq "scan_tap_entry"} {
      set pin [$inst findITerm A2]
    } elseif {[string match scan_lockup_* $name]} {
      lappend latches $inst
      continue
    } else {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend loose [$net getName]
    $pin disconnect
  }
  foreach inst $latches {
    set q_net [[$inst findITerm Q] getNet]
    lappend loose [[[$inst findITerm D] getNet] getName]
    odb::dbInst_destroy $inst
    if {[llength [$q_net getITerms]] > 0} {
      error "scan_stitch: [$q_net getName] feeds more than the chain"
    }
    odb::dbNet_destroy $q_net
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set a_pin [[$iterm getInst] findITerm A]
      if {$a_pin eq "NULL" || [$a_pin getNet] eq "NULL"} continue
      lappend loose [[$a_pin getNet] getName]
      $a_pin disconnect
    }
  }

  set chains  [order_scan_chains $block $elements $chain_count $::scan_level_cost]
  set latches [connect_scan_chains $block $chains $tap_first $tap_last $report]

  # Repeaters left without a load
  # Placement's repair buffered some links; those buffers now drive
  # nothing and go, back to the first net that still has a load.
  set removed 0
  while {[llength $loose] > 0} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set loaded 1 }
    }
    if {$loaded || $driver eq "" || ![is_repeater $driver]} continue
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} { lappend loose [$input getName] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }

  check_scan_loops $block
  puts "scan_stitch: $chain_count chains again by clock branch, $latches lockup latches, $removed repeaters removed, chains in $report"
}
