# ==========================================================================
# congestion_image.tcl : routing congestion heat map at global route
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# Global route as the route stage runs it
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)
set_global_routing_layer_adjustment $fp(signal_layers) $rt(adjustment)
global_route -congestion_report_file $::env(FLOW_CONGESTION_REPORT)

# The heat map is filled only with the viewer running, so this script runs
# under -gui and leaves the picture to congestion_map.py.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(FLOW_CONGESTION_MAP)
exit
