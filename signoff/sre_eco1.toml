# ============================================================================
# sre_eco1.toml : sign-off of release 1.1, ECO on routed release 1.0
# ============================================================================

include = ["signoff/sre.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml", "signoff/sre_modes.toml"]
design   = "design_eco1.json"
patience = 3

[vars]
build = "build"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "$build/eco/synth/sre_top.v"
def   = "$build/eco/flow/final.def"
gds   = "$build/eco/flow/final.gds"

# ----------------------------------------------------------------------------
# Release 1.0 kept
# ----------------------------------------------------------------------------

# The ECO takes fill and decap cells out of a window around each new cell
# and fills the free sites again, some with other fill cells (the stage's
# eco1_removed.txt lists them). The placement item does not count fill and
# decap, and refuses them under except as matching no change, so no cell
# is listed.
[frozen]
start  = "$build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO: the ECO's cells go into free sites of windows cleared of fill, with every cell of release 1.0 in place"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# Seven gates make the logic change, and local repair may buffer their long
# nets, from the controller's state registers to the start registers and on
# to ingress (six buffers on the closing run). Fill is not counted.
[[goal]]
figure = "cells_added"
max    = 20

# The ECO's own nets and the nets that gain or lose one of its pins: the
# registers it reads, the two data inputs it takes over and the controller
# gates moved to the new enable (25 on the closing run).
[[goal]]
figure = "nets_rerouted"
max    = 30
