# ==========================================================================
# abstract.sed : faults for the abstract checks
# ==========================================================================
# tdi goes missing, ev_data[0] moves to M6, and the full M8 obstruction
# becomes an M7 one that closes every reserved stripe.
/^  PIN tdi$/,/^  END tdi$/d
/^  PIN ev_data\[0\]$/,/^  END ev_data\[0\]$/s/LAYER M4 ;/LAYER M6 ;/
s/^    LAYER M8 ;$/    LAYER M7 ;/
