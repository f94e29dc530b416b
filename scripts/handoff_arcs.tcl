# ==========================================================================
# handoff_arcs.tcl : boundary arcs compared between model and flat timing
# ==========================================================================

# One port of each interface and direction, with the clock of its budget.
#                   port           clock  edge
set handoff_arcs {  ev_data[0]     clk    rise
                    ord_sid[0]     clk    rise
                    upd_ready      clk    rise
                    ha_rx_flit[0]  clk    rise
                    hwdata[0]      hclk   rise
                    tdi            tck    rise
                    scan_in[0]     clk    rise
                    ev_ready       clk    rise
                    upd_data[0]    clk    rise
                    ha_tx_flit[0]  clk    rise
                    hrdata[0]      hclk   rise
                    tdo            tck    fall
                    scan_out[0]    clk    rise }

# Each compared port gets a zero delay against its clock's port edge, so
# that both sides report the arc itself.
proc constrain_arcs {} {
  global handoff_arcs
  foreach {port clock edge} $handoff_arcs {
    set where [list -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $port]]
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 {*}$where
    } else {
      set_output_delay 0 {*}$where
    }
  }
}

# Lines of "corner port check slack", with "none" where no path is timed.
# With several corners loaded, each is timed as its own scene.
proc write_arcs {file corner {scenes {}}} {
  global handoff_arcs
  foreach {port clock edge} $handoff_arcs {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      set paths [find_timing_paths $side [get_ports $port] -path_delay $check {*}$scenes]
      set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $file [format "%-8s %-14s %s %s" $corner $port $check $slack]
    }
  }
}
