# ============================================================================
# sre_1ghz_bist.toml : release 2.0 power and drop in concurrent BIST
# ============================================================================

include = ["signoff/sre_1ghz.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml",
           "signoff/sre_1ghz_modes.toml"]
name     = "sre-1ghz-bist"
patience = 3

# The locked bench's bist run fails at 1.000 ns on its TAP start alone
# (signoff/pending), and sign-off takes no activity from a failing run. This
# configuration takes the same bench with tck started 250 ps after a clk
# edge (make rel2-tck-copy), and is run for power and ir only.
design = "design_rel2_tck.json"

[vars]
build = "build"
flow  = "$build/rel2/flow"

[files]
synth = "$build/rel2/synth/sre_top.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# Concurrent BIST on all twelve macros, the window of the bench's BIST run
[power]
mode     = "bist"
workload = "test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
