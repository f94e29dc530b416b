# ============================================================================
# sre_modes.toml : modes of the 900 MHz grade, releases 1.0 to 1.3
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sre_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sre_bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sre_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_shift.sdc"]
