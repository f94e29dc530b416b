# ==========================================================================
# sre_1ghz_bist.sdc : Crewkerne-SRE constraints at the 1.0 GHz grade, BIST at the functional clocks
# ==========================================================================
# Release 2.0: clk at 1000 ps, macro input setup at its SS budget; every
# other constraint as in releases 1.0 to 1.3.
set sre_mode bist
set sre_clk_ps 1000
set sre_macro_check_derate 1.65
source [file join [file dirname [info script]] sre_common.sdc]
