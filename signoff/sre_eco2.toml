# ============================================================================
# sre_eco2.toml : sign-off of release 1.2, ECO on routed release 1.1
# ============================================================================

include = ["signoff/sre.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml", "signoff/sre_modes.toml"]
design   = "design_eco2.json"
patience = 3

[vars]
build = "build"

# The patched RTL's synthesis is the reference of the equivalence check and
# the source of the cones that the ECO copied.
[files]
synth = "$build/eco2/synth/sre_top.v"
def   = "$build/eco2/flow/final.def"
gds   = "$build/eco2/flow/final.gds"

# ----------------------------------------------------------------------------
# Release 1.1 kept
# ----------------------------------------------------------------------------

# Every cell of release 1.1 stays in place; the spares, ties and copied cells
# go into free sites cleared of fill. The spare flops have a clock pin, on
# their cluster's tie, so the clock-tree item counts each as an added sink.
[frozen]
start  = "$build/eco/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_dff"]
reason = "ECO on release 1.1: spare clusters, revision ties and the copied revision-read cones go into free sites cleared of fill, with every cell of release 1.1 in place; the spare flops are outside the clock tree, their clock pins on the cluster's tie, and are listed so that the clock-tree item does not count them as new sinks"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The stage's count: 57 clusters of twelve cells (684), eight revision ties
# (four read, four open beside them), 140 gates of the copied cones and
# eight hold buffers that the stage's shift pass put on them. The netlist
# lists only cells with a connected pin, so the four open ties are not in
# the figure.
[[goal]]
figure = "cells_added"
max    = 840

# The stage's count from the two DEFs: the new nets of the cones, ties,
# clusters and hold buffers, the register outputs and port nets that the
# cones read, the data inputs that they take over, and the neighbours that
# the router rewired (376 on the stage's run).
[[goal]]
figure = "nets_rerouted"
max    = 376
