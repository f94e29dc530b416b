# ==========================================================================
# sre_common.sdc : Crewkerne-SRE constraints shared by every mode
# ==========================================================================
# The mode file sets sre_mode before sourcing this one. Times are in ps,
# capacitances in fF.

if {![info exists sre_mode] || $sre_mode ni {func bist capture shift flow}} {
  error "sre_common.sdc: set sre_mode to func, bist, capture, shift or flow first"
}
set sre_shift [expr {$sre_mode eq "shift"}]

# The core clock's functional period in ps. Releases 1.0 to 1.3 run clk at
# 1111 ps (900 MHz); the mode files of the 1.0 GHz grade (release 2.0) set
# 1000 before sourcing this file.
if {![info exists sre_clk_ps]} { set sre_clk_ps 1111 }

# ==========================================================================
# Clocks
# ==========================================================================
#            name   functional  shift
set periods [list clk    $sre_clk_ps 10000 \
                  hclk   2000        10000 \
                  tck    20000       10000]

foreach {name functional shift} $periods {
  set period [expr {$sre_shift ? $shift : $functional}]
  create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports $name]
}

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks {hclk tck}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk tck}]

# ==========================================================================
# On-chip variation
# ==========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% instead of 5%.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# The 1.0 GHz grade (release 2.0) budgets each macro input's setup at SS like
# the macro's clock to output: the typical view's setup and hold margins
# times 1.5 (the kit's cells at SS against TT) with the 10% derate, 1.65 in
# all. Its mode files set sre_macro_check_derate; releases 1.0 to 1.3 leave
# the typical margins as they are.
if {[info exists sre_macro_check_derate]} {
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -late $sre_macro_check_derate -cell_check [get_lib_cells */$macro]
  }
}

# ==========================================================================
# Case analysis
# ==========================================================================
set resets [get_ports {rst_n hresetn trst_n}]

# Each MBIST collar's select register steers its macro's pins between the
# design and the controller. Its flop has only an inverted output, so QN
# is 1 while the collar is in functional select and 0 in BIST select.
if {$sre_mode in {func bist}} {
  set collar_select [get_pins {
    u_ingress.u_fifo_*.sel_q$_*/QN
    u_coalesce.u_tag*.sel_q$_*/QN
    u_coalesce.u_rec*.sel_q$_*/QN
    u_retx.u_win*.sel_q$_*/QN
  }]
  if {[llength $collar_select] != 12} {
    error "sre_common.sdc: [llength $collar_select] collar select registers found, 12 expected"
  }
}

switch $sre_mode {
  func {
    # Functional operation: no scan, every reset live.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The controller takes a collar only for a BIST run, so functional
    # timing sees the design's paths into the macros alone.
    set_case_analysis 1 $collar_select
  }
  bist {
    # BIST at the functional clocks: no scan, every reset live.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # During a run every collar drives its macro from the broadcast
    # registers, so this mode times the controller's paths into the macros.
    set_case_analysis 0 $collar_select
  }
  capture {
    # Scan capture at functional clocks: test_mode holds every reset inactive.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 $resets
  }
  shift {
    # Scan shift: every flop takes its scan input, every reset inactive.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 $resets
  }
  flow {
    # No case analysis: scan_en and test_mode stay free so that placement
    # and repair see the functional and the shift paths together.
  }
}

# ==========================================================================
# Drivers and loads
# ==========================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]
set at_tck  [at_mean_arrival tck]

# ==========================================================================
# Ports by interface
# ==========================================================================
set west_in   [get_ports {ev_valid ev_data[*] ord_push ord_sid[*] ord_pop ord_count[*] upd_ready}]
set west_out  [get_ports {ev_ready upd_valid upd_data[*]}]
set east_in   [get_ports {ha_tx_ready ha_rx_valid ha_rx_flit[*] ha_rx_last}]
set east_out  [get_ports {ha_tx_valid ha_tx_flit[*] ha_tx_last ha_rx_ready}]
set ahb_in    [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out   [get_ports {hreadyout hresp hrdata[*]}]
set tap_in    [get_ports {tms tdi}]
set tap_out   [get_ports tdo]
set test_in   [get_ports {scan_en test_mode}]
set scan_in   [get_ports {scan_in[*]}]
set scan_out  [get_ports {scan_out[*]}]

if {!$sre_shift} {
  # ------------------------------------------------------------------------
  # Flow pipeline (west, clk)
  # ------------------------------------------------------------------------
  set_input_delay  {*}$at_clk -min 0   $west_in
  set_input_delay  {*}$at_clk -max 445 $west_in
  set_output_delay {*}$at_clk -min 0   $west_out
  set_output_delay {*}$at_clk -max 445 $west_out

  # ------------------------------------------------------------------------
  # HA link (east, clk)
  # ------------------------------------------------------------------------
  set_input_delay  {*}$at_clk -min 0   $east_in
  set_input_delay  {*}$at_clk -max 610 $east_in
  set_output_delay {*}$at_clk -min 0   $east_out
  set_output_delay {*}$at_clk -max 610 $east_out

  # ------------------------------------------------------------------------
  # AHB-Lite (south, hclk)
  # ------------------------------------------------------------------------
  set_input_delay  {*}$at_hclk -min 0   $ahb_in
  set_input_delay  {*}$at_hclk -max 900 $ahb_in
  set_output_delay {*}$at_hclk -min 0   $ahb_out
  set_output_delay {*}$at_hclk -max 900 $ahb_out

  # ------------------------------------------------------------------------
  # TAP (south, tck)
  # ------------------------------------------------------------------------
  set_input_delay  {*}$at_tck -min 0     $tap_in
  set_input_delay  {*}$at_tck -max 10000 $tap_in
  # TDO is launched on the falling edge of TCK, so its budget counts from that edge.
  set_output_delay {*}$at_tck -clock_fall -min 0     $tap_out
  set_output_delay {*}$at_tck -clock_fall -max 10000 $tap_out

  # ------------------------------------------------------------------------
  # Scan ports outside shift
  # ------------------------------------------------------------------------
  # The tester drives and reads the chain ends only in shift, where they
  # have their budget. Outside shift they keep the core ports' 0.445 ns, so
  # that the chip's pin muxes can share them and no exception is needed.
  # Every chain starts in clk, and only the last, which runs on through hclk
  # into tck, ends in tck. Its scan output is timed on tck with the TAP's
  # budget, so that no chain end counts as a crossing.
  set names {}
  for {set bit 0} {$bit < 15} {incr bit} { lappend names "scan_out\[$bit\]" }
  set scan_out_clk [get_ports $names]
  set scan_out_tck [get_ports {scan_out[15]}]
  set_input_delay  {*}$at_clk -min 0     $scan_in
  set_input_delay  {*}$at_clk -max 445   $scan_in
  set_output_delay {*}$at_clk -min 0     $scan_out_clk
  set_output_delay {*}$at_clk -max 445   $scan_out_clk
  set_output_delay {*}$at_tck -min 0     $scan_out_tck
  set_output_delay {*}$at_tck -max 10000 $scan_out_tck

  # ------------------------------------------------------------------------
  # Asynchronous resets
  # ------------------------------------------------------------------------
  # Each reset is asserted asynchronously and released through its own
  # synchronizer, so its path is bounded by one period of its domain and
  # has no hold requirement.
  foreach {port period} [list rst_n $sre_clk_ps hresetn 2000 trst_n 20000] {
    set_max_delay $period -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }

  # ------------------------------------------------------------------------
  # Clock domain crossings
  # ------------------------------------------------------------------------
  # clk, hclk and tck are mutually asynchronous. Every crossing goes through
  # a synchronizer or a held handshake word, so its path is bounded by one
  # period of the destination clock and has no hold requirement.
  # No path runs from tck to hclk: the TAP and the bus bridge meet only in
  # the core domain.
  foreach {from to period} [list clk hclk 2000  clk tck 20000  hclk clk $sre_clk_ps \
                                 hclk tck 20000 tck clk $sre_clk_ps] {
    set_max_delay $period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
} else {
  # ------------------------------------------------------------------------
  # Every port in shift (tester, 5 ns of the 10 ns shift clocks)
  # ------------------------------------------------------------------------
  set shift_in  [concat $west_in $test_in $scan_in $resets]
  set shift_out [concat $west_out $east_out $scan_out]
  set_input_delay  {*}$at_clk  -min 0    $shift_in
  set_input_delay  {*}$at_clk  -max 5000 $shift_in
  set_input_delay  {*}$at_clk  -min 0    $east_in
  set_input_delay  {*}$at_clk  -max 5000 $east_in
  set_output_delay {*}$at_clk  -min 0    $shift_out
  set_output_delay {*}$at_clk  -max 5000 $shift_out
  set_input_delay  {*}$at_hclk -min 0    $ahb_in
  set_input_delay  {*}$at_hclk -max 5000 $ahb_in
  set_output_delay {*}$at_hclk -min 0    $ahb_out
  set_output_delay {*}$at_hclk -max 5000 $ahb_out
  set_input_delay  {*}$at_tck  -min 0    $tap_in
  set_input_delay  {*}$at_tck  -max 5000 $tap_in
  # TDO is launched on the falling edge of TCK, so its budget counts from that edge.
  set_output_delay {*}$at_tck -clock_fall -min 0    $tap_out
  set_output_delay {*}$at_tck -clock_fall -max 5000 $tap_out
}

# ==========================================================================
# Test controls in the flow
# ==========================================================================
if {$sre_mode eq "flow"} {
  # scan_en and test_mode are static in every functional mode and get 5 ns
  # in shift. The flow times them as core inputs with no outside delay, so
  # that their buffer trees are built and the shift paths stay timed.
  set_input_delay {*}$at_clk -min 0 $test_in
  set_input_delay {*}$at_clk -max 0 $test_in
}
