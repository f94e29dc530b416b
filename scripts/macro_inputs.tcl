# ==========================================================================
# macro_inputs.tcl : setup slack of the macro input pins, one mode
# ==========================================================================

foreach name {PLATFORM_DIR MACRO_NETLIST MACRO_SPEF MACRO_SDC MACRO_MODE MACRO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "macro_inputs.tcl: $name is not set" }
}

# ==========================================================================
# Routed netlist, parasitics and the mode at SS
# ==========================================================================
set ::env(HANDOFF_CORNERS) slow
source [file join [file dirname [info script]] .. flow handoff_libs.tcl]

read_verilog $::env(MACRO_NETLIST)
link_design sre_top
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose enable is held
# at 1, which leaves the collar registers untimed in bist mode. Such an
# enable is made a don't-care, so that the gate passes the clock.
set released 0
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $cell]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
      incr released
    }
  }
}

# ==========================================================================
# Worst input pin of each macro
# ==========================================================================
# The setup check in a path report is the library value with the mode's
# late cell-check derate applied, which is the pin's budget at SS.
proc setup_check {pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -digits 2
  set text [sta::redirect_string_end]
  if {[regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> check]} {
    return [expr {-$check}]
  }
  return ""
}

set report [open $::env(MACRO_OUT) w]
set misses 0
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 12} {
  puts $report "MISS $::env(MACRO_MODE): [llength $macros] macros found, 12 expected"
  incr misses
}
puts $report [format "%-8s %-28s %-22s %-20s %9s %9s" mode macro cell pin "slack ps" "setup ps"]
set worst ""
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
  set cell [get_cells $macro]
  set low ""
  set low_pin ""
  set timed 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    incr timed
    if {$low eq "" || $slack < $low} {
      set low $slack
      set low_pin $pin
    }
  }
  if {$timed == 0} {
    puts $report "MISS $::env(MACRO_MODE) $macro: no timed input pin"
    incr misses
    continue
  }
  set check [setup_check $low_pin]
  if {$check eq ""} {
    puts $report "MISS $::env(MACRO_MODE) $macro: no setup check in the path report of [get_full_name $low_pin]"
    incr misses
    continue
  }
  puts $report [format "%-8s %-28s %-22s %-20s %9.1f %9.1f" $::env(MACRO_MODE) $macro \
    [get_property $cell ref_name] [get_property $low_pin lib_pin_name] $low $check]
  if {$low < 0} {
    puts $report [format "MISS %s %s: %s misses its setup budget by %.1f ps" $::env(MACRO_MODE) $macro \
      [get_full_name $low_pin] [expr {-$low}]]
    incr misses
  }
  if {$worst eq "" || $low < $worst} { set worst $low }
}
close $report
if {$worst ne ""} {
  puts [format "macro_inputs: %s worst macro input setup slack %.1f ps at SS, %d misses, %d held clock gate enables released" \
    $::env(MACRO_MODE) $worst $misses $released]
}
if {$misses > 0} { exit 1 }
