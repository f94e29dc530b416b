# ============================================================================
# eco3.mk : release 1.3, functional ECO on the routed release 1.2 (the
# bridge's core-reset fault, DR-5, and revision 3)
# ============================================================================
# Included by the top Makefile after eco/eco2.mk. The patches of releases
# 1.1 and 1.2 are applied first, then release 1.3's, to a copy of release
# 1.0's sources.

ECO3_DIR      := build/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_PATCHES  := $(ECO2_PATCHES) eco/eco3_rtl.patch $(wildcard eco/eco3_tb.patch)
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)

.PHONY: eco3-src eco3-synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco3-src:
	@flow/stage.sh --log $(ECO3_DIR)/src.log $(ECO3_DIR)/src.stamp $(ECO3_SRC)/rtl $(ECO3_SRC)/tb -- \
	  $(ECO_BASE) $(ECO3_PATCHES) -- \
	  sh -c 'rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC) && cp -r $(ECO_BASE) $(ECO3_SRC) && \
	    for patch in $(ECO3_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference of the ECO's equivalence and
# the source of the cells that the ECO stage takes
# ----------------------------------------------------------------------------

ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

eco3-synth: eco3-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)"
