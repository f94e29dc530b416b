# ============================================================================
# sre.toml : sign-off configuration of the level sre
# ============================================================================

include = ["signoff/sre.limits.toml", "flow/sre.sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/sre_top.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sre_bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sre_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan and test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["scan_out*"]
reason = "scan outputs are tied low in the RTL until the chains are stitched"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn", "trst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of each domain"
