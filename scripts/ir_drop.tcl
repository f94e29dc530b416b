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
# A faster grade scales the macros' estimates with its clock.
set macro_scale [expr {[info exists ::env(IR_MACRO_SCALE)] ? $::env(IR_MACRO_SCALE) : 1.0}]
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

# With a cell power file, the grid takes the kit's sheet and via resistances
# in ohms a square and a cut, as the sign-off drop does.
if {[info exists ::env(IR_POWER_FILE)] && $::env(IR_POWER_FILE) ne ""} {
  foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                        M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# ==========================================================================
# Power by instance
# ==========================================================================
set block [ord::get_db_block]
set file_watts [dict create]
if {[info exists ::env(IR_POWER_FILE)] && $::env(IR_POWER_FILE) ne ""} {
  set file [open $::env(IR_POWER_FILE)]
  while {[gets $file line] >= 0} {
    lassign $line name watts
    if {[$block findInst $name] eq "NULL"} { error "ir_drop.tcl: no instance $name" }
    dict set file_watts $name $watts
  }
  close $file
}
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set logic_area 0.0
set logic {}
set total_macro_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set mw [expr {[dict get $macro_mw [$master getName]] * $macro_scale}]
    if {[dict exists $file_watts [$inst getName]]} {
      set mw [expr {$mw + 1e3 * [dict get $file_watts [$inst getName]]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_macro_mw [expr {$total_macro_mw + $mw}]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend logic [$inst getName] $area
    set logic_area [expr {$logic_area + $area}]
  }
}
# A cell power file (scripts/ir_density.py) replaces the spread by area.
set logic_mw $::env(IR_LOGIC_MW)
if {[dict size $file_watts] > 0} {
  set logic_mw 0.0
  dict for {name watts} $file_watts {
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    set_pdnsim_inst_power -inst $name -power $watts
    set logic_mw [expr {$logic_mw + $watts * 1e3}]
  }
} else {
  set watts_per_um2 [expr {$logic_mw * 1e-3 / $logic_area}]
  foreach {name area} $logic {
    set_pdnsim_inst_power -inst $name -power [expr {$area * $watts_per_um2}]
  }
}

# ==========================================================================
# Analysis, fed at the bumps
# ==========================================================================
set report [open $out/ir.rpt w]
puts $report [format "%-18s %.1f" macro_mw $total_macro_mw]
puts $report [format "%-18s %.1f" logic_mw $logic_mw]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  if {[dict size $file_watts] > 0} {
    # Fed by pins of 1.6 um on M9 at the feed points alone, the net's own
    # pins turned into wire
    set db_net [$block findNet $net]
    set m9 [[ord::get_db_tech] findLayer M9]
    set wire [odb::dbSWire_create $db_net ROUTED]
    foreach port [$db_net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set pin [odb::dbBPin_create [lindex [$db_net getBTerms] 0]]
    set file [open $::env(IR_VSRC_DIR)/$net.vsrc]
    while {[gets $file line] >= 0} {
      lassign [split $line ,] x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set half [expr {round(0.8 * $dbu)}]
      odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    close $file
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC_DIR)/$net.vsrc -voltage_file $out/$net.voltage.csv
  }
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
