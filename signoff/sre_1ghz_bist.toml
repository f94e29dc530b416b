# ============================================================================
# sre_1ghz_bist.toml : release 2.0 power and drop in concurrent BIST
# ============================================================================

include = ["signoff/sre_1ghz.limits.toml", "signoff/sre_1ghz.toml"]
name    = "sre-1ghz-bist"

# Concurrent BIST on all twelve macros, the window of the bench's BIST run
[power]
mode     = "bist"
workload = "test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
