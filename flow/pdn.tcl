# ==========================================================================
# pdn.tcl : power grid from the rails to the M8 and M9 mesh
# ==========================================================================
# M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh. Each M8 strap
# lies over an M6 strap of its own net. M7 carries only the via stacks
# between the two, outside the reserved stripes: the grid is built with M7
# straps, which the grid generator keeps out of the stripes, and each strap
# is then cut back to the landings of its stacks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $pg(rail_width) -pitch $pg(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pg(rail_width) -pitch $pg(rail_pitch) -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $pg(m5_width) -spacing $pg(m5_spacing) \
  -pitch $pg(m5_pitch) -offset $pg(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pg(m6_width) -spacing $pg(m6_spacing) \
  -pitch $pg(m6_pitch) -offset $pg(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pg(m7_width) -spacing $pg(m7_spacing) \
  -pitch $pg(m7_pitch) -offset $pg(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pg(m8_width) -spacing $pg(m8_spacing) \
  -pitch $pg(m8_pitch) -offset $pg(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pg(m9_width) -spacing $pg(m9_spacing) \
  -pitch $pg(m9_pitch) -offset $pg(m9_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 cuts need 45 nm of spacing, which the default via arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pg(m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
# The V8 cuts of the default arrays break the spacing rules as well.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pg(m9_cut_pitch)

# ==========================================================================
# Macro grid
# ==========================================================================
# The macros' supply pins are M4 bars across their width. The core M5
# straps, three of each net over a wide macro, left its far corner 6 to 7
# mV below the cells beside it, so the macro grid adds M5 straps of its own
# between them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $fp(macro_halo)]
add_pdn_stripe -grid macros -layer M5 -width $pg(macro_m5_width) -spacing $pg(m5_spacing) \
  -pitch $pg(macro_m5_pitch) -offset $pg(macro_m5_offset)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ==========================================================================
# M7 straps cut back to via stacks
# ==========================================================================
# A stack is a V7 array with a V6 array under it. V6 arrays with no V7
# above them, and the straps themselves, are removed; each stack keeps an
# M7 landing that covers both arrays.
proc via_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  return [[$via getBottomLayer] getName]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set straps {}
    set lower  {}
    set upper  {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        switch [via_bottom $box] {
          M6 { lappend lower $box }
          M7 { lappend upper $box }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
    set kept {}
    foreach top $upper {
      set x1 [$top xMin]
      set y1 [$top yMin]
      set x2 [$top xMax]
      set y2 [$top yMax]
      foreach bottom $lower {
        if {![overlaps $top $bottom]} continue
        dict set kept $bottom 1
        set x1 [expr {min($x1, [$bottom xMin])}]
        set y1 [expr {min($y1, [$bottom yMin])}]
        set x2 [expr {max($x2, [$bottom xMax])}]
        set y2 [expr {max($y2, [$bottom yMax])}]
      }
      foreach strap $straps {
        if {[overlaps $top $strap]} {
          set x1 [expr {max($x1, [$strap xMin])}]
          set x2 [expr {min($x2, [$strap xMax])}]
        }
      }
      odb::dbSBox_create $swire $m7_layer $x1 $y1 $x2 $y2 STRIPE
      incr m7_stacks
    }
    foreach bottom $lower {
      if {![dict exists $kept $bottom]} { odb::dbSBox_destroy $bottom }
    }
    foreach strap $straps {
      odb::dbSBox_destroy $strap
    }
  }
}
puts "pdn: $m7_stacks via stacks on M7"
