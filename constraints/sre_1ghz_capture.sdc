# ==========================================================================
# sre_1ghz_capture.sdc : Crewkerne-SRE constraints at the 1.0 GHz grade, scan capture at the functional clocks
# ==========================================================================
# Release 2.0: clk at 1000 ps, macro input setup at its SS budget; every
# other constraint as in releases 1.0 to 1.3.
set sre_mode capture
set sre_clk_ps 1000
set sre_macro_check_derate 1.65
source [file join [file dirname [info script]] sre_common.sdc]
