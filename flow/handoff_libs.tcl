# ==========================================================================
# handoff_libs.tcl : Liberty of the hand-off corners
# ==========================================================================

foreach name {PLATFORM_DIR HANDOFF_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_libs.tcl: $name is not set" }
}
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set corners  $::env(HANDOFF_CORNERS)

# ==========================================================================
# Corners: slow (SS, 0.63 V, 100 C), typical (TT), fast (FF)
# ==========================================================================
#                 corner   library tag
set corner_tags  {slow     SS
                  typical  TT
                  fast     FF}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {![dict exists $corner_tags $corner]} { error "handoff_libs.tcl: unknown corner $corner" }
  set tag [dict get $corner_tags $corner]
  set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$where $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty {*}$where $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$where $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$where $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$where $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  # The macros have a typical view only, which stands in at every corner.
  foreach macro $macros {
    read_liberty {*}$where $lib_dir/$macro.lib
  }
}
