# ==========================================================================
# eco2_metal_settings.tcl : metal-only rehearsal layers
# ==========================================================================

# ==========================================================================
# Layers of the change
# ==========================================================================
# The changed nets are routed on M4 and below, so that V4 and every layer
# above it keep their masks. Their old wiring is taken out, so it must lie
# on those layers too: the stage stops on a changed net that used M5.
set eco2m(bottom_layer)  M2
set eco2m(top_layer)     M4
