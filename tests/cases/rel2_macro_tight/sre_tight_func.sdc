# ==========================================================================
# sre_tight_func.sdc : functional mode with a macro check derate of 20
# ==========================================================================
# Every macro input's setup check grows past the 1000 ps period, so each
# of the twelve macros must miss its budget.
set sre_mode func
set sre_clk_ps 1000
set sre_macro_check_derate 20
source constraints/sre_common.sdc
