# ==========================================================================
# cts_hook.tcl : layout tool's own clock tree options
# ==========================================================================
# Sourced by flow/cts.tcl ahead of the tree. The tree builder spends skew on
# timing unless a bound is given, and aims at the libraries' slew limit
# unless told otherwise.

lappend cts_tool_args -max_skew $cts(max_skew) -max_slew $cts(max_slew)
