# ==========================================================================
# limits.mk : port register clock limits that no tree here can meet
# ==========================================================================
CLOCK_SKEW_PS    := 2
CLOCK_LATENCY_PS := 100
