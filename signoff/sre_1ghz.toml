# ============================================================================
# sre_1ghz.toml : sign-off of release 2.0, the 1.0 GHz grade
# ============================================================================

include = ["signoff/sre_1ghz.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml",
           "signoff/sre_1ghz_modes.toml"]
design   = "design_rel2.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/rel2/synth/sre_top.v"
def   = "$build/rel2/flow/final.def"
gds   = "$build/rel2/flow/final.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 1.3
# ----------------------------------------------------------------------------

# Release 2.0 is placed and routed again from RTL, so only the outline and
# the pins are held to release 1.3's routed layout.
[frozen]
start  = "$build/eco3/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.3 in the chip's floorplan unchanged: the same die, ports, pin layers, places and order, on new base layers"
