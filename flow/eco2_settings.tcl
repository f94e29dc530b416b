# ==========================================================================
# eco2_settings.tcl : release 1.2 ECO registers, windows and margins
# ==========================================================================

# ==========================================================================
# Revision reads
# ==========================================================================
# The revision ties come from the patched synthesis; beside each stands
# one of the other value, its output open
set eco2(pair_prefix)  eco2_rev_pair_
set eco2(tie_hi)       TIEHIx1_ASAP7_75t_L
set eco2(tie_lo)       TIELOx1_ASAP7_75t_L

# ==========================================================================
# Windows and repair
# ==========================================================================
# The copied cones are placed where their registers are; the windows are
# wider than release 1.1's, since about 140 cells go into them.
set eco2(window_um)     3.0
set eco2(place_rounds)  20
set eco2(setup_margin)  0
set eco2(hold_margin)   4
