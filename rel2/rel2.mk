# ============================================================================
# rel2.mk : release 2.0, the 1.0 GHz grade built again from RTL
# ============================================================================

REL2_DIR      := build/rel2
REL2_SRC      := $(REL2_DIR)/src
REL2_PATCHES  := $(ECO3_PATCHES) rel2/rel2_rtl.patch rel2/rel2_tb.patch
REL2_RTL_FILES = $(addprefix $(REL2_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)
REL2_SYNTH_DIR := $(REL2_DIR)/synth
REL2_FLOW      := $(REL2_DIR)/flow
REL2_SDC       := constraints/sre_1ghz_flow.sdc
REL2_SHIFT_SDC := constraints/sre_1ghz_shift.sdc
REL2_SETTINGS  := flow/rel2_settings.tcl
REL2_CONFIG      := signoff/sre_1ghz.toml
REL2_BIST_CONFIG := signoff/sre_1ghz_bist.toml

# Release 2.0's flow is the base flow with its own folders, constraints and
# settings
REL2_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(REL2_SYNTH_DIR) FLOW_DIR=$(REL2_FLOW) \
            RTL_FILES="$(REL2_RTL_FILES)" SYNTH_SDC=$(REL2_SDC) FLOW_SDC=$(REL2_SDC) \
            SHIFT_SDC=$(REL2_SHIFT_SDC) FLOW_SETTINGS=$(REL2_SETTINGS)

.PHONY: rel2-src rel2-synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

rel2-src:
	@flow/stage.sh --log $(REL2_DIR)/src.log $(REL2_DIR)/src.stamp $(REL2_SRC)/rtl $(REL2_SRC)/tb -- \
	  $(ECO_BASE) $(REL2_PATCHES) -- \
	  sh -c 'rm -rf $(REL2_SRC) && mkdir -p $(REL2_SRC) && cp -r $(ECO_BASE) $(REL2_SRC) && \
	    for patch in $(REL2_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(REL2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Synthesis at 1.000 ns
# ----------------------------------------------------------------------------

rel2-synth: rel2-src
	@$(REL2_MAKE) synth
