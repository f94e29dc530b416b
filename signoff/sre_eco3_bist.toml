# ============================================================================
# sre_eco3_bist.toml : release 1.3 sign-off under concurrent BIST
# ============================================================================

include = ["signoff/sre.limits.toml", "signoff/sre_eco3.toml"]
name    = "sre-eco3-bist"

# ----------------------------------------------------------------------------
# Power and IR activity
# ----------------------------------------------------------------------------

# The bench's first BIST run from AHB, from the end of the first status read
# that sees BUSY to the start of the last one. All twelve macros are under
# March C- for that whole window, with the datapath held in reset.
[power]
mode     = "bist"
workload = "test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
