# ==========================================================================
# handoff_load.tcl : abstract and one mode's models loaded together
# ==========================================================================

source [file join [file dirname [info script]] .. flow handoff_lef.tcl]
# The cell libraries give the ports' driving cells.
source [file join [file dirname [info script]] .. flow handoff_libs.tcl]
source [file join [file dirname [info script]] handoff_arcs.tcl]
set mode $::env(HANDOFF_MODE)

read_lef $::env(HANDOFF_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_MODEL_DIR)/sre_top_${mode}_$corner.lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design sre_wrap

# ==========================================================================
# Pins of the abstract against each model
# ==========================================================================
set master [[ord::get_db] findMaster sre_top]
if {$master eq "NULL"} { error "handoff_load: the abstract has no macro sre_top" }
set directions {INPUT input OUTPUT output INOUT inout}
set abstract {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set abstract [$mterm getName] [dict get $directions [$mterm getIoType]]
}

set faults 0
foreach corner $corners {
  set library sre_top_${mode}_$corner
  set model {}
  foreach pin [get_lib_pins $library/sre_top/*] {
    dict set model [get_name $pin] [get_property $pin direction]
  }
  # A bus stands in the model beside its bits; only the bits are compared.
  set buses [lsort -unique [lmap name [dict keys $model] {
    expr {[string first {[} $name] > 0 ? [string range $name 0 [string first {[} $name]-1] : [continue]}
  }]]
  foreach bus $buses { dict unset model $bus }

  foreach name [lsort [dict keys $abstract]] {
    if {![dict exists $model $name]} {
      puts "MISS load: $name is in the abstract but not in $library"
      incr faults
    } elseif {[dict get $model $name] ne [dict get $abstract $name]} {
      puts "MISS load: $name is [dict get $abstract $name] in the abstract, [dict get $model $name] in $library"
      incr faults
    }
  }
  foreach name [lsort [dict keys $model]] {
    if {![dict exists $abstract $name]} {
      puts "MISS load: $name is in $library but not in the abstract"
      incr faults
    }
  }
  puts [format "handoff_load: %s, %d model pins against %d abstract pins" $library [dict size $model] [dict size $abstract]]
}

# ==========================================================================
# Boundary constraints of the mode
# ==========================================================================
# Clocks, uncertainty, derates, drivers and loads are taken from the mode's
# SDC. Its lines that name cells inside the block do not apply to the model.
set file [open $::env(HANDOFF_SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_timing_derate|set_driving_cell) } $line]
      && ![regexp {get_(pins|cells|lib_cells|nets)} $line]} {
    eval $line
  }
}
close $file

# ==========================================================================
# Compared arcs
# ==========================================================================
constrain_arcs
set file [open $::env(HANDOFF_ARCS) w]
foreach corner $corners {
  write_arcs $file $corner [list -scenes $corner]
}
close $file

if {$faults} {
  error "handoff_load: $faults pins differ between the abstract and the models"
}
