# ============================================================================
# eco2.mk : release 1.2 ECO on the routed release 1.1 (spare cells and the
# metal-programmable revision field)
# ============================================================================
# Included by the top Makefile after eco/eco.mk. The patches of release 1.1
# are applied first, then release 1.2's, to a copy of release 1.0's sources.

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := $(ECO_PATCHES) eco/eco2_rtl.patch

# The revision field is a file of its own
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)

.PHONY: eco2-src eco2-synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco2-src:
	@flow/stage.sh --log $(ECO2_DIR)/src.log $(ECO2_DIR)/src.stamp $(ECO2_SRC)/rtl $(ECO2_SRC)/tb -- \
	  $(ECO_BASE) $(ECO2_PATCHES) -- \
	  sh -c 'rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r $(ECO_BASE) $(ECO2_SRC) && \
	    for patch in $(ECO2_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference of the ECO's equivalence and
# the source of the cones that the ECO stage copies
# ----------------------------------------------------------------------------

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"
