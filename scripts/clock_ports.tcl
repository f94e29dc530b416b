# ==========================================================================
# clock_ports.tcl : insertion delay and skew at port registers
# ==========================================================================
# Run by the layout tool on a routed database. For each clock, the
# registers that take an input port or drive an output port are listed
# with their clock pin latency at both corners; a register further from
# its clock's mean than the limit, or a latency over the limit, is a miss.

foreach name {PLATFORM_DIR CLOCK_DB CLOCK_SDC CLOCK_OUT CLOCK_SKEW_PS CLOCK_LATENCY_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_ports.tcl: $name is not set" }
}
set ::env(FLOW_OUT) [file dirname $::env(CLOCK_OUT)]
set ::env(FLOW_SDC) $::env(CLOCK_SDC)
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/clock_ports.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/clock_ports.spef
}

# ==========================================================================
# Port registers
# ==========================================================================
set clock_ports {clk hclk tck}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  # Clock gates are no sinks of the tree.
  if {[get_full_name $cell] eq "" || [string match ICG* [get_property $cell ref_name]]} continue
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin] == 1} { dict set port_registers [get_full_name $pin] $pin }
}

# ==========================================================================
# Latency at each corner
# ==========================================================================
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(([a-z]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

set report [open $::env(CLOCK_OUT) w]
set misses 0
foreach corner {slow fast} {
  set latencies {}
  dict for {name pin} $port_registers {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    lassign $arrival clock latency
    dict lappend latencies $clock [list $name $latency]
  }
  if {[dict size $latencies] == 0} {
    puts $report "MISS $corner: no port register has a clock arrival"
    incr misses
  }
  dict for {clock items} $latencies {
    set values [lmap item $items { lindex $item 1 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-5s %-5s registers %5d  latency mean %6.1f  min %6.1f  max %6.1f ps" \
      $corner $clock [llength $values] $mean $low $high]
    if {$high > $::env(CLOCK_LATENCY_PS)} {
      puts $report [format "MISS %s %s: insertion delay %.1f ps over %s ps" $corner $clock $high $::env(CLOCK_LATENCY_PS)]
      incr misses
    }
    foreach item $items {
      lassign $item name latency
      if {abs($latency - $mean) > $::env(CLOCK_SKEW_PS)} {
        puts $report [format "MISS %s %s: %s is %.1f ps from the mean" $corner $clock $name [expr {$latency - $mean}]]
        incr misses
      }
    }
  }
}
close $report
puts "clock_ports: $misses misses, see $::env(CLOCK_OUT)"
if {$misses > 0} { exit 1 }
