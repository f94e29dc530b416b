# ==========================================================================
# setup.tcl : libraries, corners and parasitics for every stage
# ==========================================================================

foreach name {PLATFORM_DIR FLOW_SDC FLOW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "setup.tcl: $name is not set" }
}
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set out      $::env(FLOW_OUT)
file mkdir $out

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ==========================================================================
# Physical views
# ==========================================================================
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ==========================================================================
# Timing views, slow (SS, 0.63 V, 100 C) and fast (FF) corners
# ==========================================================================
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  # The macros have a typical view only; it stands in at both corners and
  # carries the 10% derate of the constraints.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ==========================================================================
# Cells barred from repair
# ==========================================================================
# As in synthesis: the platform's congestion list, DFFHQx4 (no scan twin)
# and SLVT sequential cells. Scan flops are swapped in by script.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4*
  *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_SL
}

# ==========================================================================
# Hold repair
# ==========================================================================
# The kit's delay cells fall under *xp* too. Each hold repair frees them
# for its own run, because one pads as much as two or three BUFx2, and
# bars them again so that no other repair buffers with them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A hook may add the layout tool's own hold repair options.
set hold_tool_args {}
if {[info exists ::env(FLOW_HOOK_HOLD)] && $::env(FLOW_HOOK_HOLD) ne ""} {
  source $::env(FLOW_HOOK_HOLD)
}

# ==========================================================================
# Parasitics
# ==========================================================================
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which the power grid
# analysis cannot take. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
