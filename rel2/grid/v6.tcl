# ==========================================================================
# v6.tcl : grid study, v7 with core M5 pitch halved
# ==========================================================================
set pg(m5_pitch)       2.7
set pg(macro_m5_width) 0.312
set pg(macro_m5_pitch) 1.35
set pg(m6_width)       0.576
set pg(m6_spacing)     2.124
