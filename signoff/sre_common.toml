# ============================================================================
# sre_common.toml : macros and structures of every sre configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Scan ports outside shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist", "capture"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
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
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.state_q", "u_tap.ir_q", "u_tap.request_q"]
reason = "IEEE 1149.1 clears the TAP controller and instruction register asynchronously on TRST*; TMS is held high while TRST* is released, so Test-Logic-Reset is the next state whichever edge first sees the release"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn", "trst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_q"]
reason = "register request from the fabric half, held until the acknowledgement returns (four-phase handshake)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack_q", "u_bridge.armed_q"]
reason = "acknowledgement and core-ready level of the register handshake, back to the fabric half"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.request_q"]
reason = "BIST start level from the TAP's data register, into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_active", "u_mbist.done_q", "u_mbist.refused_q"]
reason = "BIST busy, done and refused levels, read by the TAP's status capture"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.reg_addr", "u_bridge.reg_write", "u_bridge.reg_wdata"]
reason = "request bundle, loaded before request_q rises and held until the acknowledgement is seen; the core reads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.reg_rdata"]
to     = ["u_bridge.hrdata"]
reason = "read data, held by the core from the acknowledgement until the request falls; the fabric loads it only until the synchronized acknowledgement is seen and checks it one cycle after"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_result"]
to     = ["u_tap.dr_q"]
reason = "per-macro fail map, still once BIST is done; the TAP shows it only while the synchronized done is high"
