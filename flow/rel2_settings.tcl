# ==========================================================================
# rel2_settings.tcl : release 2.0 settings over flow/settings.tcl
# ==========================================================================

# ==========================================================================
# Floorplan
# ==========================================================================
# Pins exactly as release 1.3 has them
set fp(pin_file)         [file join [file dirname [info script]] .. rel2 pins_1_3.tcl]

# ==========================================================================
# Power grid
# ==========================================================================
# At 1.0 GHz the drop peaks on the supply pins of the ingress FIFO macros
# and, on VSS, in the west band's top rows, far from the bumps. The macro
# grid's M5 straps are wider and twice as dense, the core's M5 straps twice
# as dense and the M6 straps twice as wide; M8 and M9 stay at their least
# spacing.
set pg(m5_pitch)         2.7
set pg(macro_m5_width)   0.312
set pg(macro_m5_pitch)   1.35
set pg(m6_width)         0.576
set pg(m6_spacing)       2.124

# ==========================================================================
# Placement
# ==========================================================================
# Spare clusters within reach of every register
set pl(after_legalize)   [file join [file dirname [info script]] rel2_spares.tcl]

# ==========================================================================
# Clock tree
# ==========================================================================
# Drivers of the nets that take macro clock buffers are sized to give their
# branch back the latency that the tree builder balanced (flow/cts.tcl).
set cts(macro_driver_restore) 1
