# ==========================================================================
# settings.tcl : floorplan, grid and placement settings
# ==========================================================================

# ==========================================================================
# Floorplan
# ==========================================================================
set fp(site)             asap7sc7p5t
set fp(utilization)      0.52
set fp(aspect)           1.4
# Core fixed at RTL freeze, so that an ECO or a derivative keeps the
# outline. The frozen netlist's scan-swapped cells (8,563.8 um2) and the
# twelve macros (10,393.2 um2) at 52% utilization need 36,455.8 um2. At
# 1.4:1 that is 161.37 um wide, rounded up to 2,989 sites of 0.054 um and
# 837 rows of 0.27 um.
set fp(core_width)       161.406
set fp(core_height)      225.990
set fp(core_margin)      1.08
set fp(macro_halo)       2.0
set fp(stack_gap)        1.08
set fp(west_band)        28.0
set fp(east_band)        20.0
set fp(south_band)       30.0
set fp(tap_cell)         TAPCELL_ASAP7_75t_L
set fp(tap_distance)     25
set fp(pin_layer_h)      M4
set fp(pin_layer_v)      M5
set fp(pin_size)         {0.024 0.084}
set fp(signal_layers)    M2-M7
set fp(clock_layers)     M4-M7
set fp(m7_stripe_period) 25.0
set fp(channel_min)      8.0

# Macro columns, west to east: name, gap from the previous column, master,
# then instance pattern and orientation from north to south. R0 puts the
# pins on the west edge, MY on the east edge.
set fp(macro_columns) {
  fifo    0.0   fakeregfile_128x64 {*u_fifo_lo.u_ram R0  *u_fifo_hi.u_ram R0}
  ways01  4.0   fakeram_256x128    {*u_rec0.u_ram    MY  *u_rec1.u_ram    MY}
  tags    12.0  fakeram7_256x32    {*u_tag0.u_ram    R0  *u_tag1.u_ram    R0
                                    *u_tag2.u_ram    MY  *u_tag3.u_ram    MY}
  ways23  12.0  fakeram_256x128    {*u_rec2.u_ram    R0  *u_rec3.u_ram    R0}
  retx    4.0   fakeram_256x128    {*u_win0.u_ram    MY  *u_win1.u_ram    MY}
}

# ==========================================================================
# Power grid
# ==========================================================================
set pg(rail_width)       0.018
set pg(rail_pitch)       0.54
set pg(m5_width)         0.12
set pg(m5_spacing)       0.072
set pg(m5_pitch)         5.4
set pg(m5_offset)        0.3
set pg(macro_m5_width)   0.12
set pg(macro_m5_pitch)   2.7
set pg(macro_m5_offset)  0.3
# M6 VDD and VSS straps stand half a pitch apart, so that an M8 strap can
# lie over each M6 strap of its own net without covering one of the other.
set pg(m6_width)         0.288
set pg(m6_spacing)       2.412
set pg(m6_pitch)         5.4
set pg(m6_offset)        1.0
# M7 straps are cut back to via stacks once the grid is built.
set pg(m7_width)         0.544
set pg(m7_spacing)       0.5
set pg(m7_pitch)         5.4
set pg(m7_offset)        1.0
# The M8 and M9 pitches hold the static drop near 1.5% at the workload
# power. Wide M9 needs 1.0 um of spacing.
set pg(m8_width)         1.6
set pg(m8_spacing)       1.1
set pg(m8_pitch)         5.4
set pg(m8_offset)        1.0
set pg(m9_width)         1.6
set pg(m9_spacing)       1.0
set pg(m9_pitch)         5.2
set pg(m9_offset)        1.0
set pg(m7_cut_pitch)     {0.078 0.078}
set pg(m9_cut_pitch)     {0.114 0.114}
set pg(bump_pitch)       50.0
set pg(bump_first)       25.0
set pg(bump_size)        16.0

# ==========================================================================
# Placement
# ==========================================================================
set pl(density)          0.62
set pl(pad)              0

# ==========================================================================
# Scan
# ==========================================================================
set scan(chains)         16

# ==========================================================================
# Clock tree and repair
# ==========================================================================
# Clock wires run on M5 and above, whose resistance is a third of the
# lower layers'. The skew bound keeps the port registers near the mean.
set cts(wire_layer)       M5
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)      BUFx16f_ASAP7_75t_L
set cts(cluster_size)     30
set cts(cluster_diameter) 30
set cts(max_skew)         30
# Sign-off holds clock pin slew to 60 ps at the typical corner; leaves of
# 60 um reached 141 ps there. The tree aims at 45 ps at the slow corner.
set cts(max_slew)         45
set cts(macro_buffer)     BUFx8_ASAP7_75t_L
# Macro clock buffers hang one level above the leaf. That gives a macro's
# inputs 16 to 44 ps of hold slack for 25 to 71 ps of their setup slack,
# which was 120 ps or more.
set cts(macro_levels_up)  1
set cts(setup_margin)     10
set cts(hold_margin)      2

# ==========================================================================
# Routing
# ==========================================================================
set rt(adjustment)        0.25
set rt(setup_margin)      5
set rt(hold_margin)       2
# Signal wires start on M2, and M1 serves only to reach the cells' pins: a
# router wire on M1 across a cell's V0 broke the deck's V0.M1.AUX.3.
set rt(bottom_layer)      M2
set rt(top_layer)         M7
set rt(fill_cells)        {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}

# ==========================================================================
# ECO on the routed database
# ==========================================================================
# The routed repair aims 4 ps above zero hold. Sign-off read the fast
# corner 0.8 ps below the flow, and a 2 ps aim left 1.3 ps on the layout
# of the quiet-time RTL.
set eco(rounds)           2
set eco(setup_margin)     0
set eco(hold_margin)      4
set eco(reroute_rounds)   2
set eco(shift_hold)       4

# ==========================================================================
# A release's own settings
# ==========================================================================
# A release built again from RTL names a file of its own in FLOW_SETTINGS
# (release 2.0: flow/rel2_settings.tcl), sourced last so that it may change
# any setting above. Releases 1.0 to 1.3 name none.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
