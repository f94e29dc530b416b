# ============================================================================
# eco.mk : release 1.1 functional ECO on the routed release 1.0
# ============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/eco1_rtl.patch eco/eco1_tb.patch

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

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the ECO's equivalence
# ----------------------------------------------------------------------------

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco1-synth eco1 eco1-final
eco1-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ----------------------------------------------------------------------------
# Logic change, placement and routing on the routed release 1.0
# ----------------------------------------------------------------------------

ECO_FLOW := $(ECO_DIR)/flow

eco1: eco
	@flow/stage.sh --log $(ECO_FLOW)/eco1.log --fail-on '$(PNR_REFUSED)' \
	  $(ECO_FLOW)/eco1.stamp $(ECO_FLOW)/eco.odb $(ECO_FLOW)/eco.def $(ECO_FLOW)/eco.v \
	  $(ECO_FLOW)/eco1.figures $(ECO_FLOW)/eco1_removed.txt -- \
	  $(FLOW_DIR)/eco.odb $(FLOW_COMMON) flow/eco1.tcl flow/eco1_settings.tcl $(PNR_HOOK_HOLD) -- \
	  env $(FLOW_ENV) FLOW_OUT=$(ECO_FLOW) ECO1_START=$(FLOW_DIR)/eco.odb $(PNR_RUN) flow/eco1.tcl
	@grep '^eco1:' $(ECO_FLOW)/eco1.log

eco1-final: eco1
	@flow/stage.sh --log $(ECO_FLOW)/final.log \
	  $(ECO_FLOW)/final.stamp $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds -- \
	  $(ECO_FLOW)/eco.def flow/gds.py -- \
	  sh -c 'cp $(ECO_FLOW)/eco.def $(ECO_FLOW)/final.def && \
	    $(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/final.def --top $(TOP) \
	      --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEF) --gds $(GDS_CELLS) \
	      --allow-empty "fake(ram|regfile).*" --out $(ECO_FLOW)/final.gds'
	@tail -n 1 $(ECO_FLOW)/final.log

# ----------------------------------------------------------------------------
# Sign-off of release 1.1 needs the ECO layout and the patched synthesis
# ----------------------------------------------------------------------------

signoff: eco1-final eco1-synth
