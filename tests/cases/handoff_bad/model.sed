# ==========================================================================
# model.sed : fault for the model check against flat timing
# ==========================================================================
# Every clock-to-output arc moves to the falling clock edge.
s/timing_type : rising_edge;/timing_type : falling_edge;/
