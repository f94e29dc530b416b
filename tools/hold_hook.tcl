# ==========================================================================
# hold_hook.tcl : layout tool's own hold repair options
# ==========================================================================
# Sourced by flow/setup.tcl. Unless told otherwise, the hold repair also
# pads ends that already meet the margin: after global routing it found
# one end under 2 ps and inserted 2,050 cells. Only ends under the margin
# are padded.

set hold_tool_args {-hold_missed_only}
