# ==========================================================================
# scan_swap.tcl : plain flops to their scan twins
# ==========================================================================
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# Vt, under the same name. SE goes to scan_en. Until the chains are stitched
# after the first global placement, each SI reads its own flop's QN, so
# that no scan input floats and shift holds the flop's state.

proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

proc swap_scan_flops {block} {
  set db      [ord::get_db]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} { error "scan_swap: no net scan_en" }

  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan_swap: no master $twin" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "${name}.qn_scan"]
      [$scan findITerm QN] connect $qn
    }
    [$scan findITerm SI] connect $qn
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped"
  return $swapped
}
