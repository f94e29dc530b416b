# ============================================================================
# sre_1ghz_modes.toml : modes of the 1.0 GHz grade, release 2.0
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sre_1ghz_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sre_1ghz_bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sre_1ghz_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_1ghz_shift.sdc"]
