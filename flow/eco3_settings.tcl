# ==========================================================================
# eco3_settings.tcl : release 1.3 ECO clock, windows and margins
# ==========================================================================

# ==========================================================================
# New flops and constants
# ==========================================================================
# Each new reset synchronizer joins the ungated leaf of its clock nearest
# to the registers that it clears: the fabric half's synchronizers on hclk,
# the core half's request synchronizer and acknowledgement on clk.
set eco3(clock_anchor) {
  hclk {u_bridge.u_ack_sync.meta u_bridge.u_ack_sync.q u_bridge.u_ready_sync.meta u_bridge.u_ready_sync.q}
  clk  {u_bridge.u_request_sync.meta u_bridge.u_request_sync.q u_bridge.ack_q}
}
set eco3(tie_hi)        TIEHIx1_ASAP7_75t_L
set eco3(tie_lo)        TIELOx1_ASAP7_75t_L

# ==========================================================================
# Revision bit 0
# ==========================================================================
# Revision 3 takes bit 0 from its TIELO to the TIEHI that release 1.2 put
# beside it with its output open.
set eco3(revision_from) u_revision.u_bit_0
set eco3(revision_to)   eco2_rev_pair_0

# ==========================================================================
# Windows and repair
# ==========================================================================
# Nets of more loads than this (resets, test mode, port nets spread over
# the bridge) do not pull a new cell towards them.
set eco3(pull_fanout)   12
set eco3(window_um)     3.0
set eco3(place_rounds)  20
set eco3(setup_margin)  0
set eco3(hold_margin)   4
