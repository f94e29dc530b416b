# ==========================================================================
# report.tcl : stage figures and the checks that stop a stage
# ==========================================================================

# Extracted wires reach the timer only through a SPEF, read for each corner.
proc load_extraction {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$name.spef
  }
}

proc stage_figures {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {^(DECAP|FILLER)} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  return [dict create \
    setup_wns_ps  [format %.1f [worst_slack -max -corner slow]] \
    setup_tns_ps  [format %.1f [total_negative_slack -max -corner slow]] \
    hold_wns_ps   [format %.1f [worst_slack -min -corner fast]] \
    cells         $cells \
    slvt_pct      [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
    cell_area_um2 [format %.1f $cell_area] \
    utilization   [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]]
}

proc report_stage {stage} {
  global out
  set figures [stage_figures]
  set file [open $out/$stage.figures w]
  dict for {name value} $figures {
    puts $file [format "%-14s %s" $name $value]
  }
  close $file
  puts "$stage: $figures"

  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $out/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $out/$stage.hold.rpt

  # An endpoint that no constraint reaches stops the stage.
  check_setup -verbose -unconstrained_endpoints > $out/$stage.check_setup.rpt
  set file [open $out/$stage.check_setup.rpt]
  set text [read $file]
  close $file
  # Input ports that the RTL leaves unread are listed too once the ports
  # count from a reference pin; they end no path and are passed over.
  set block [ord::get_db_block]
  set count 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    }
    incr count
  }
  if {$count > 0} {
    error "$stage: $count unconstrained endpoints, see $out/$stage.check_setup.rpt"
  }

  # So does a supply pin or a grid shape that is not connected.
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "$stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$stage: the grid of $net is not connected"
    }
  }
}
