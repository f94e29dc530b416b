# ==========================================================================
# ir_drop.tcl : static IR drop of the placed grid at the workload power
# ==========================================================================
# The macros draw the specification's estimates. The logic power is spread
# over the standard cells by area, which stands in for a workload activity
# until the routed netlist has one.

foreach name {PLATFORM_DIR IR_DB IR_OUT IR_VSRC_DIR IR_LOGIC_MW IR_SUPPLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "ir_drop.tcl: $name is not set" }
}
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set out      $::env(IR_OUT)
set supply   $::env(IR_SUPPLY)
file mkdir $out

# ==========================================================================
# Views at the typical corner
# ==========================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_mw {fakeram_256x128 4.0 fakeram7_256x32 1.5 fakeregfile_128x64 1.5}
foreach {macro mw} $macro_mw {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach {macro mw} $macro_mw {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(IR_DB)

# The platform leaves M8 and M9 without resistance; values of the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ==========================================================================
# Power by instance
# ==========================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set logic_area 0.0
set logic {}
set total_macro_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set mw [dict get $macro_mw [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_macro_mw [expr {$total_macro_mw + $mw}]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend logic [$inst getName] $area
    set logic_area [expr {$logic_area + $area}]
  }
}
set watts_per_um2 [expr {$::env(IR_LOGIC_MW) * 1e-3 / $logic_area}]
foreach {name area} $logic {
  set_pdnsim_inst_power -inst $name -power [expr {$area * $watts_per_um2}]
}

# ==========================================================================
# Analysis, fed at the bumps
# ==========================================================================
set report [open $out/ir.rpt w]
puts $report [format "%-18s %.1f" macro_mw $total_macro_mw]
puts $report [format "%-18s %.1f" logic_mw $::env(IR_LOGIC_MW)]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $::env(IR_VSRC_DIR)/$net.vsrc -voltage_file $out/$net.voltage.csv
  set worst 0.0
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} continue
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
  }
  close $file
  puts $report [format "%-18s %.2f" ${net}_drop_mv [expr {$worst * 1e3}]]
  puts $report [format "%-18s %.3f" ${net}_drop_pct [expr {100.0 * $worst / $supply}]]
}
close $report
