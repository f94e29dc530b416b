# ==========================================================================
# rel2_settings.tcl : release 2.0 settings over flow/settings.tcl
# ==========================================================================

# ==========================================================================
# Placement
# ==========================================================================
# Spare clusters within reach of every register
set pl(after_legalize)   [file join [file dirname [info script]] rel2_spares.tcl]
