# ==========================================================================
# flow.mk : floorplan, placement and early checks of the level sre
# ==========================================================================
# Included by the top Makefile after tools/tools.mk, which gives PNR_RUN,
# PNR_REFUSED, PNR_HOOK_PLACE, SYNTH_NET and the synth target.

FLOW_DIR    := build/flow
FLOW_SDC    := constraints/sre_flow.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/report.tcl constraints/sre_common.sdc $(FLOW_SDC)
FLOW_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$(FLOW_DIR) \
               FLOW_NETLIST=$(SYNTH_NET) FLOW_THREADS=$(THREADS) FLOW_HOOK_PLACE=$(PNR_HOOK_PLACE)
SIGNOFF_CFG ?= signoff/sre.toml

IR_LOGIC_MW ?= 50
IR_SUPPLY   ?= 0.7

.PHONY: floorplan place early check-floorplan check-floorplan-fails flow-image bumps ir flow-ci

# ==========================================================================
# Floorplan: outline, macros, pins, taps, grid, scan flops
# ==========================================================================
floorplan: synth
	@flow/stage.sh --log $(FLOW_DIR)/floorplan.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/floorplan.stamp $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def -- \
	  $(SYNTH_NET) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl

# ==========================================================================
# Placement: timing-driven global placement, repair, legalization
# ==========================================================================
place: floorplan
	@flow/stage.sh --log $(FLOW_DIR)/place.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/place.stamp $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v \
	  $(FLOW_DIR)/place.figures -- \
	  $(FLOW_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl $(PNR_HOOK_PLACE) -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/place.tcl
	@cat $(FLOW_DIR)/place.figures

# ==========================================================================
# Supply feed points under the bumps, for the sign-off configuration
# ==========================================================================
bumps: floorplan
	@mkdir -p $(FLOW_DIR)/ir
	@flow/stage.sh --log $(FLOW_DIR)/bumps.log \
	  $(FLOW_DIR)/bumps.stamp flow/sre.sources.toml $(FLOW_DIR)/ir/VDD.vsrc $(FLOW_DIR)/ir/VSS.vsrc -- \
	  $(FLOW_DIR)/floorplan.def flow/bumps.py flow/settings.tcl -- \
	  python3 flow/bumps.py $(FLOW_DIR)/floorplan.def flow/settings.tcl flow/sre.sources.toml \
	    --vsrc-dir $(FLOW_DIR)/ir --supply $(IR_SUPPLY)

# ==========================================================================
# Static IR drop of the placed grid at the workload power
# ==========================================================================
ir: place bumps
	@flow/stage.sh --log $(FLOW_DIR)/ir.log \
	  $(FLOW_DIR)/ir.stamp $(FLOW_DIR)/ir/ir.rpt -- \
	  $(FLOW_DIR)/place.odb $(FLOW_DIR)/ir/VDD.vsrc $(FLOW_DIR)/ir/VSS.vsrc scripts/ir_drop.tcl -- \
	  env PLATFORM_DIR=$(PLATFORM_DIR) IR_DB=$(FLOW_DIR)/place.odb IR_OUT=$(FLOW_DIR)/ir \
	      IR_VSRC_DIR=$(FLOW_DIR)/ir IR_LOGIC_MW=$(IR_LOGIC_MW) IR_SUPPLY=$(IR_SUPPLY) $(PNR_RUN) scripts/ir_drop.tcl
	@cat $(FLOW_DIR)/ir/ir.rpt

# ==========================================================================
# Floorplan and scan targets
# ==========================================================================
check-floorplan: place
	@python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --settings flow/settings.tcl \
	  --figures $(FLOW_DIR)/place.figures --platform $(PLATFORM_DIR)

# The check must refuse a layout that breaks its rules.
check-floorplan-fails:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings flow/settings.tcl --platform $(PLATFORM_DIR) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-fails: the bad layout passed" >&2; exit 1; \
	fi
	@grep -c '^MISS' $(FLOW_DIR)/check_floorplan_bad.log | sed 's/^/check-floorplan-fails: misses found on the bad layout: /'

# ==========================================================================
# Early sign-off on the placed layout, every mode
# ==========================================================================
early: place
	@test -f $(SIGNOFF_CFG) || { echo "early: $(SIGNOFF_CFG) is missing" >&2; exit 1; }
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early

# ==========================================================================
# Picture of the placed layout
# ==========================================================================
flow-image: place
	@flow/stage.sh --log $(FLOW_DIR)/image.log \
	  $(FLOW_DIR)/image.stamp runs/sre_place.png -- \
	  $(FLOW_DIR)/place.def flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(FLOW_DIR)/place.def \
	      FLOW_IMAGE=runs/sre_place.png openroad -exit flow/image.tcl

# ==========================================================================
# CI part: synthesis to placement, checks and equivalence
# ==========================================================================
flow-ci: place check-floorplan check-floorplan-fails early equiv equiv-place
