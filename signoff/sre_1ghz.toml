# ============================================================================
# sre_1ghz.toml : sign-off of release 2.0, the 1.0 GHz grade
# ============================================================================

include = ["signoff/sre_1ghz.limits.toml", "flow/sre.sources.toml", "signoff/sre_common.toml",
           "signoff/sre_1ghz_modes.toml"]
design   = "design_rel2.json"
patience = 3

# The layout's folder; the power record sets it to the layout before the
# clock-gate change with -D.
[vars]
build = "build"
flow  = "$build/rel2/flow"

[files]
synth = "$build/rel2/synth/sre_top.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 1.3
# ----------------------------------------------------------------------------

# Release 2.0 is placed and routed again from RTL, so only the outline and
# the pins are held to release 1.3's routed layout.
[frozen]
start  = "$build/eco3/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.3 in the chip's floorplan unchanged: the same die, ports, pin layers, places and order, on new base layers"

# ----------------------------------------------------------------------------
# Crossings of release 1.3's bridge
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
