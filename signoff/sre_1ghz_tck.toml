# ============================================================================
# sre_1ghz_tck.toml : release 2.0 with tck started off the clk edge
# ============================================================================

include = ["signoff/sre_1ghz.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml",
           "signoff/sre_1ghz_modes.toml"]
patience = 3

# The locked bench starts tck at 3.337 ns, which at 1.000 ns puts every tck
# edge inside its 150 ps TAP edge guard, so its bist run fails and sign-off
# takes no coverage, mutant or BIST activity from it (signoff/pending).
# This configuration takes the same bench with tck started 250 ps after a
# clk edge (make rel2-tck-copy), and is run for bench, coverage, mutants,
# gate simulation, power and ir only; signoff/sre_1ghz.toml is the release.
design = "design_rel2_tck.json"

[vars]
build = "build"
flow  = "$build/rel2/flow"

[files]
synth = "$build/rel2/synth/sre_top.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"
