# ==========================================================================
# synth.tcl : gatesyn synthesis of sre_top
# ==========================================================================

foreach name {SYNTH_RTL SYNTH_TOP SYNTH_SDC SYNTH_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
}
set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set params    [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
file mkdir $out

set_thread_count $threads

# ==========================================================================
# Libraries, slow corner
# ==========================================================================
# LVT comes first: it sets the units and is preferred. SLVT is read for the
# late paths. The macros come last, because their Liberty is in ns and pF.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# ==========================================================================
# Cells
# ==========================================================================
# The platform's congestion list (*x1p*, *xp*), scan flops and clock gates,
# which the layout adds or the RTL instantiates, and DFFHQx4 and DFFLQx4,
# which have no scan twin. Flops, latches and clock gates stay LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4*
  *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_SL
}

# ==========================================================================
# Registers
# ==========================================================================
# Registers keep their names and stay even where constant or equal from
# reset on, so that equivalence and the sign-off register checks pair them.
set_register_policy keep
set_keep_registers
# The CRC-32 is written bit-serially; its XOR chains are rebuilt as trees,
# or they miss the core clock by several hundred picoseconds.
set_design_rules -same_polarity -rebuild parities

# ==========================================================================
# Design
# ==========================================================================
set rtl_files {}
set list [open $::env(SYNTH_RTL)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend rtl_files $line }
}
close $list

set read_options [list -top $top]
foreach param $params {
  lappend read_options -parameter $param
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==========================================================================
# Synthesis
# ==========================================================================
synthesize -stages $out/stages

report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v

# ==========================================================================
# Cell count
# ==========================================================================
# Standard cells without fill, tap and decap, as the size is held; SLVT
# share of those instances.
set cells 0
set slvt 0
set flops 0
set macros 0
set usage [open $out/cell_usage.rpt]
foreach line [split [read $usage] "\n"] {
  if {[scan $line "%d %f %s" count area name] != 3} continue
  if {[string match fake* $name]} { incr macros $count; continue }
  if {![string match *_ASAP7_75t_* $name]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells $count
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt $count }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops $count }
}
close $usage
set report [open $out/cells.rpt w]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %d" flops $flops]
puts $report [format "%-22s %d" macros $macros]
puts $report [format "%-22s %.1f" slvt_share_pct [expr {100.0 * $slvt / max(1, $cells)}]]
close $report
