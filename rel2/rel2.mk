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

# ----------------------------------------------------------------------------
# Trial: release 1.3's RTL at 1.000 ns on release 1.3's floorplan
# ----------------------------------------------------------------------------

# Synthesis, placement and the clock tree stage of the unchanged RTL with
# the 1.0 GHz constraints, and the setup endpoints within 200 ps of zero in
# each timed mode, by path class
REL2_TRIAL := $(REL2_DIR)/trial

.PHONY: rel2-trial
rel2-trial: eco3-src
	@$(MAKE) --no-print-directory cts SYNTH_DIR=$(REL2_TRIAL)/synth FLOW_DIR=$(REL2_TRIAL)/flow \
	  RTL_FILES="$(ECO3_RTL_FILES)" SYNTH_SDC=$(REL2_SDC) FLOW_SDC=$(REL2_SDC) SHIFT_SDC=$(REL2_SHIFT_SDC)
	@for stage in place cts; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(REL2_SDC) FLOW_OUT=$(REL2_TRIAL)/flow FLOW_THREADS=$(THREADS) \
	    TRIAL_STAGE=$$stage TRIAL_SLACK_PS=200 $(PNR_RUN) flow/trial_paths.tcl > $(REL2_TRIAL)/paths_$$stage.log 2>&1 || \
	    { tail -n 20 $(REL2_TRIAL)/paths_$$stage.log; exit 1; }; \
	done
	@python3 scripts/trial_classes.py --limit 200 \
	  $(foreach stage,place cts,$(foreach mode,func bist capture,$(stage):$(mode)=$(REL2_TRIAL)/flow/trial_$(stage)_$(mode).json)) \
	  | tee $(REL2_TRIAL)/classes.txt

# ----------------------------------------------------------------------------
# Layout: the base flow's stages in release 2.0's folders
# ----------------------------------------------------------------------------

REL2_STAGES := floorplan place cts hold route eco final bumps check-floorplan early equiv equiv-place
.PHONY: $(addprefix rel2-,$(REL2_STAGES)) rel2-groute rel2-images

$(addprefix rel2-,$(REL2_STAGES)): rel2-src
	@$(REL2_MAKE) $(patsubst rel2-%,%,$@)

# Global route of the layout entering the route stage: the congestion map
# and its picture, and no overflow on any layer
rel2-groute: rel2-src
	@$(REL2_MAKE) congestion-image CONGESTION_IMAGE=runs/rel2_congestion.png
	@log=$(REL2_FLOW)/congestion.log; \
	grep -q 'GRT-0116\|overflow' $$log && { grep -i 'overflow' $$log | tail -n 5; \
	  echo "rel2-groute: global route overflowed" >&2; exit 1; }; \
	echo "rel2-groute: no overflow"

rel2-images: rel2-groute
	@$(REL2_MAKE) route-image ROUTE_IMAGE=runs/rel2_route.png
