# ============================================================================
# eco.mk : release 1.1 functional ECO on the routed release 1.0
# ============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)

# Sources of release 1.0 that the patches may touch
ECO_BASE     := rtl tb

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco-src:
	@flow/stage.sh --log $(ECO_DIR)/src.log $(ECO_DIR)/src.stamp $(ECO_SRC)/rtl $(ECO_SRC)/tb -- \
	  $(ECO_BASE) $(ECO_PATCHES) -- \
	  sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_BASE) $(ECO_SRC) && \
	    for patch in $(ECO_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'
