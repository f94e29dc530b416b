# ============================================================================
# sre_eco3.toml : sign-off of release 1.3, ECO on routed release 1.2
# ============================================================================

include = ["signoff/sre.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml", "signoff/sre_modes.toml"]
design   = "design_eco3.json"
patience = 3

[vars]
build = "build"

# The patched RTL's synthesis is the reference of the equivalence check and
# the source of the cones and flops that the ECO took.
[files]
synth = "$build/eco3/synth/sre_top.v"
def   = "$build/eco3/flow/final.def"
gds   = "$build/eco3/flow/final.gds"

# ----------------------------------------------------------------------------
# Release 1.2 kept
# ----------------------------------------------------------------------------

# Every cell of release 1.2 that the change leaves stays in place; the copied
# cones, the tie and the four new flops go into free sites cleared of fill.
# The new flops are sinks of ungated hclk and clk leaves, so the clock-tree
# item counts them as added sinks. The gates of release 1.2 that the copied
# cones replace are removed, and the stage lists them (eco3_replaced.txt).
[frozen]
start  = "$build/eco2/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_bridge.u_core_hreset.stage_1$_DFF_PP0_", "u_bridge.u_core_hreset.stage_2$_DFF_PP0_",
  "u_bridge.u_fabric_creset.stage_1$_DFF_PP0_", "u_bridge.u_fabric_creset.stage_2$_DFF_PP0_",
  "_053261_", "_053262_", "_053263_", "_053264_", "_053265_", "_056202_",
  "_056203_", "_056204_", "_056207_", "_058435_", "_058436_", "_058437_",
  "_058438_", "_058439_", "_058440_", "_058441_", "_058442_", "_058443_",
  "_058444_", "_058445_", "_058446_", "_058447_", "_058448_", "_058449_",
  "_058450_", "_058451_", "_058452_", "_058453_", "_070807_", "_070808_",
  "_070809_", "_070810_", "_070811_", "_070812_", "_070813_", "_070814_",
  "_070815_", "_070816_", "_070817_", "_070818_", "_070819_", "_070820_",
  "_070821_", "_070822_", "_070823_", "_070824_", "_072036_", "_072040_",
  "_072041_", "_072044_", "_072920_", "_082749_", "_082751_", "_082782_",
  "_087789_", "_087790_", "_087791_", "_087792_", "_087793_"
]
reason = "functional ECO on release 1.2: the bridge's two new reset synchronizers, of the core reset on hclk and of the fabric reset on clk, are four flops on the ungated leaf of each clock nearest the registers that they clear, added as clock sinks; the 59 gates of the bridge's old next-state, synchronizer, launch and capture-enable logic are removed, replaced by the copied cones, which go with the flops into free sites cleared of fill, every other cell of release 1.2 in place"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The stage's count: 106 gates of the copied cones, 3 buffers that repair
# put on them, the four synchronizer flops, one tie-high for their data and
# set pins, and the TIEHI beside revision bit 0, open in release 1.2, which
# now drives the bit.
[[goal]]
figure = "cells_added"
max    = 115

# The 59 gates of release 1.2 that the copied cones replace, and revision
# bit 0's TIELO, which keeps its place with its output open.
[[goal]]
figure = "cells_removed"
max    = 60

# The stage's count from the two DEFs: 210 nets rerouted (the new nets of
# the cones and flops, the register outputs and port nets that the cones
# read, the inputs that they take over, the two clock leaves, revision bit
# 0's net and the neighbours that the router rewired) and the 59 output
# nets of the removed gates, which the figure counts too.
[[goal]]
figure = "nets_rerouted"
max    = 269

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The acknowledgement and ready levels are ANDed with the core's synchronized
# reset ahead of the fabric's two-flop synchronizers (release 1.3).
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage_2"]
to     = ["u_bridge.u_ack_sync.meta", "u_bridge.u_ready_sync.meta"]
reason = "the core's synchronized reset clears the acknowledgement and ready levels sent to the fabric as it asserts, ahead of the fabric's two-flop synchronizers of those levels; its release only lets them rise later from their own registers, which the synchronizers take like any change of level"

# The core half's synchronizer of the fabric reset takes the fabric's
# synchronized reset, not the raw hresetn (release 1.3).
[[crossing]]
scheme = "reset"
from   = ["u_fabric_reset.stage_2"]
to     = ["u_bridge.u_fabric_creset.stage_1", "u_bridge.u_fabric_creset.stage_2"]
reason = "the fabric's synchronized reset clears the core half's request copy and acknowledgement through a clk reset synchronizer, asserted asynchronously and released on clk; it releases only after an hclk edge has cleared the fabric's request, so the core never samples a request from before the fabric reset"
