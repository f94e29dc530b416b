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
# Scan ports outside shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist", "capture"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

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
what   = "unread_input"
names  = [
  "haddr[0]", "haddr[1]", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]",
  "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
  "hwdata[31]"
]
reason = "registers are word-addressed, so haddr[1:0] is ignored; htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike; no register field lies above bit 15"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, transparent while the launching clock is low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn", "trst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of each domain"
