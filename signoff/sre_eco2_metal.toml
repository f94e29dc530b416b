# ============================================================================
# sre_eco2_metal.toml : sign-off of the metal-only rehearsal on release 1.2
# ============================================================================

include = ["signoff/sre.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml", "signoff/sre_modes.toml"]
name     = "sre_eco2_metal"
design   = "design_eco2_metal.json"
patience = 3

[vars]
build = "build"

# The revision 3 RTL's synthesis is the reference of the equivalence check.
[files]
synth = "$build/eco2m/synth/sre_top.v"
def   = "$build/eco2m/flow/final.def"
gds   = "$build/eco2m/flow/final.gds"

# ----------------------------------------------------------------------------
# Release 1.2 kept below M5
# ----------------------------------------------------------------------------

# base_layers and placement compare every instance's cell and place, fill
# and ties included, so no cell changes. The changed nets are routed on M4
# and below, chosen first, and every layer from V4 up keeps its wires, vias
# and fill.
[frozen]
start  = "$build/eco2/flow/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only revision: revision bit 0 moves to the TIEHI beside its tie and one TAP gate is rebuilt from a spare AOI21, by wiring on M4 and below"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The netlist lists only cells with a connected pin: the TIEHI beside bit 0,
# open in release 1.2, gains the bit's net and reads as added, and the TIELO
# it leaves reads as removed. The spare AOI21 and the old gate keep
# connected inputs, so neither is counted. base_layers shows that no cell
# changed.
[[goal]]
figure = "cells_added"
min    = 1
max    = 1

[[goal]]
figure = "cells_removed"
min    = 1
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

# Revision bit 0's net, the gate's output and input nets that the spare
# joins, the spare's own tie net (6 on the stage's run)
[[goal]]
figure = "nets_rerouted"
max    = 6
