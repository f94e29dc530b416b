# ============================================================================
# sre.toml : sign-off configuration of the level sre
# ============================================================================

include = ["signoff/sre.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml", "signoff/sre_modes.toml"]
design  = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/sre_top.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/final.gds"

