# ============================================================================
# rel2.mk : release 2.0, the 1.0 GHz grade built again from RTL
# ============================================================================

REL2_DIR      := build/rel2
REL2_SRC      := $(REL2_DIR)/src
REL2_PATCHES  := $(ECO3_PATCHES) rel2/rel2_rtl.patch rel2/rel2_tb.patch rel2/rel2_repair_rtl.patch \
                 rel2/rel2_repair_tb.patch
REL2_RTL_FILES = $(addprefix $(REL2_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)
REL2_SYNTH_DIR := $(REL2_DIR)/synth
REL2_FLOW      := $(REL2_DIR)/flow
REL2_SDC       := constraints/sre_1ghz_flow.sdc
REL2_SHIFT_SDC := constraints/sre_1ghz_shift.sdc
REL2_SETTINGS  := flow/rel2_settings.tcl
REL2_CONFIG      := signoff/sre_1ghz.toml
REL2_BIST_CONFIG := signoff/sre_1ghz_bist.toml

# Release 2.0's flow is the base flow with its own folders, constraints and
# settings. Its thread count is pinned, since placement and repair repeat
# exactly only at a fixed count.
REL2_THREADS := 8
REL2_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(REL2_SYNTH_DIR) FLOW_DIR=$(REL2_FLOW) \
            RTL_FILES="$(REL2_RTL_FILES)" SYNTH_SDC=$(REL2_SDC) FLOW_SDC=$(REL2_SDC) \
            SHIFT_SDC=$(REL2_SHIFT_SDC) FLOW_SETTINGS=$(REL2_SETTINGS) THREADS=$(REL2_THREADS) \
            FLOW_EXTRA="flow/rel2_spares.tcl flow/rel2_spares.py rel2/pins_1_3.tcl"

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

REL2_STAGES := floorplan place cts hold route eco final bumps check-floorplan equiv equiv-place equiv-final
.PHONY: $(addprefix rel2-,$(REL2_STAGES)) rel2-early rel2-groute rel2-groute-fails rel2-images flow-ci-rel2

$(addprefix rel2-,$(REL2_STAGES)): rel2-src
	@$(REL2_MAKE) $(patsubst rel2-%,%,$@)

rel2-early: rel2-place
	signoff run $(REL2_CONFIG) -j $(THREADS) --early $(REL2_FLOW)/place.def --out $(REL2_FLOW)/early

# Global route of the layout entering the route stage: the congestion map
# and its picture, and no gcell over its capacity
define rel2_overflow_check
grep -Eq '^congestion_map: .* over 100% 0$$' $(1) && ! grep -q 'GRT-0116' $(1)
endef

rel2-groute: rel2-src
	@$(REL2_MAKE) congestion-image CONGESTION_IMAGE=runs/rel2_congestion.png
	@$(call rel2_overflow_check,$(REL2_FLOW)/congestion.log) || \
	  { tail -n 5 $(REL2_FLOW)/congestion.log; echo "rel2-groute: global route overflowed" >&2; exit 1; }
	@echo "rel2-groute: no overflow"

rel2-groute-fails:
	@if $(call rel2_overflow_check,tests/cases/rel2_groute_overflow/congestion.log); then \
	  echo "rel2-groute-fails: an overflowed global route passed" >&2; exit 1; \
	fi
	@echo "rel2-groute-fails: the overflowed global route is refused"

rel2-images: rel2-groute
	@$(REL2_MAKE) route-image ROUTE_IMAGE=runs/rel2_route.png

# ----------------------------------------------------------------------------
# CI part: synthesis to placement, checks and equivalence
# ----------------------------------------------------------------------------

flow-ci-rel2: rel2-place rel2-check-floorplan rel2-early rel2-equiv rel2-equiv-place rel2-groute-fails

# ----------------------------------------------------------------------------
# Power before the clock-gate change
# ----------------------------------------------------------------------------

# Release 1.3's RTL laid out as release 2.0 (floorplan, grid, spares and
# flow at 1.000 ns), the reference of the clock-gate change's power and
# drop: sign-off's power and ir checks of the workload and of concurrent
# BIST on each layout
REL2_BEFORE := $(REL2_DIR)/before

.PHONY: rel2-before rel2-power
rel2-before: eco3-src
	@$(REL2_MAKE) final bumps SYNTH_DIR=$(REL2_BEFORE)/synth FLOW_DIR=$(REL2_BEFORE)/flow RTL_FILES="$(ECO3_RTL_FILES)"

rel2-power: rel2-before rel2-final eco3-final
	@status=0; \
	for layout in before:$(REL2_BEFORE)/flow after:$(REL2_FLOW); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  signoff run $(REL2_CONFIG) -j $(SIGNOFF_J) --only power,ir -D flow=$$folder \
	    --out $(BUILD)/signoff/rel2_power_$${name}_workload || status=1; \
	  signoff run $(REL2_BIST_CONFIG) -j $(SIGNOFF_J) --only power,ir -D flow=$$folder \
	    --out $(BUILD)/signoff/rel2_power_$${name}_bist || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Grid study on the first placed design, and the drop picture
# ----------------------------------------------------------------------------

# Each grid of rel2/grid is placed with release 2.0's RTL and flow (without
# spares), and its drop found at 1.0 GHz with the cell power of release
# 1.3's signed-off layout carried over by place (scripts/ir_density.py),
# for the workload and for concurrent BIST. Release 1.3's sign-off power
# runs must be there first (make signoff-release-1-3).
REL2_GRIDS        := v0 v1 v2 v4 v5 v6 v7
REL2_GRID_DIR     := $(REL2_DIR)/grid
REL2_GRID_POWER   := workload:$(BUILD)/signoff/sre_eco3/power/instances.tsv \
                     bist:$(BUILD)/signoff/eco3_bist_ir/power/instances.tsv
REL2_GRID_LEF      = $(foreach lef,$(GDS_LEF),--lef $(lef))

.PHONY: rel2-grid-study rel2-drop-map
rel2-grid-study: rel2-synth
	@for grid in $(REL2_GRIDS); do \
	  $(REL2_MAKE) bumps place -o synth FLOW_DIR=$(REL2_GRID_DIR)/$$grid FLOW_SETTINGS=rel2/grid/$$grid.tcl \
	    > $(REL2_GRID_DIR)/$$grid.log 2>&1 || { tail -n 20 $(REL2_GRID_DIR)/$$grid.log; exit 1; }; \
	  for power in $(REL2_GRID_POWER); do \
	    case=$${power%%:*}; tsv=$${power#*:}; out=$(REL2_GRID_DIR)/$$grid/ir_$$case; \
	    test -f $$tsv || { echo "rel2-grid-study: $$tsv is missing" >&2; exit 1; }; \
	    mkdir -p $$out; \
	    python3 scripts/ir_density.py --ref-def $(ECO3_FLOW)/final.def --ref-power $$tsv \
	      --def $(REL2_GRID_DIR)/$$grid/place.def $(REL2_GRID_LEF) --scale 1.1111 --out $$out/power.txt || exit 1; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) IR_DB=$(REL2_GRID_DIR)/$$grid/place.odb IR_OUT=$$out \
	      IR_VSRC_DIR=$(REL2_GRID_DIR)/$$grid/ir IR_LOGIC_MW=0 IR_SUPPLY=$(IR_SUPPLY) \
	      IR_POWER_FILE=$$out/power.txt IR_MACRO_SCALE=1.1111 $(PNR_RUN) scripts/ir_drop.tcl > $$out/log 2>&1 || \
	      { tail -n 20 $$out/log; exit 1; }; \
	    printf '%-4s %-9s %s\n' $$grid $$case "$$(grep pct $$out/ir.rpt | tr -s ' ' | tr '\n' ' ')"; \
	  done; \
	done | tee $(REL2_GRID_DIR)/study.txt

# The drop of the heavier case, the workload, in the closing run (make
# signoff), both rails
REL2_DROP_RUN ?= $(BUILD)/signoff/sre_1ghz
rel2-drop-map:
	@python3 flow/drop_map.py --vdd $(REL2_DROP_RUN)/ir/VDD.voltage.csv --vss $(REL2_DROP_RUN)/ir/VSS.voltage.csv \
	  --width 163.566 --height 228.150 --png runs/rel2_drop_map.png

# ----------------------------------------------------------------------------
# Pins of release 1.3
# ----------------------------------------------------------------------------

# rel2/pins_1_3.tcl is generated by this target and committed, so that
# release 2.0 builds without release 1.3's layout
.PHONY: rel2-pins
rel2-pins: eco3-final
	@python3 flow/pins_from_def.py --def $(ECO3_FLOW)/final.def \
	  --label "release 1.3's routed DEF (make rel2-pins)" --out rel2/pins_1_3.tcl
