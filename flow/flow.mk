# ==========================================================================
# flow.mk : floorplan, placement and early checks of the level sre
# ==========================================================================
# Included by the top Makefile after tools/tools.mk, which gives PNR_RUN,
# PNR_REFUSED, the PNR_HOOK_* files, SYNTH_NET and the synth target.

FLOW_DIR    := build/flow
FLOW_SDC    := constraints/sre_flow.sdc
SHIFT_SDC   := constraints/sre_shift.sdc
# A release built again from RTL may name its own settings, sourced after
# flow/settings.tcl (release 2.0: flow/rel2_settings.tcl).
FLOW_SETTINGS ?=
# Files that a release's settings source in the floorplan or placement
FLOW_EXTRA ?=
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/report.tcl constraints/sre_common.sdc $(FLOW_SDC) \
               $(FLOW_SETTINGS)
FLOW_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
               FLOW_OUT=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NET) FLOW_THREADS=$(THREADS) \
               FLOW_HOOK_PLACE=$(PNR_HOOK_PLACE) FLOW_HOOK_CTS=$(PNR_HOOK_CTS) FLOW_HOOK_ECO=$(PNR_HOOK_ECO) \
               FLOW_HOOK_HOLD=$(PNR_HOOK_HOLD) $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS))
SIGNOFF_CFG ?= signoff/sre.toml

IR_LOGIC_MW ?= 50
IR_SUPPLY   ?= 0.7

.PHONY: floorplan place cts hold route eco final early check-floorplan check-floorplan-fails check-layout \
        check-layout-fails scan-chains clock-ports clock-ports-fails clock-ports-unrun-fails signoff-own \
        flow-image route-image readme-image congestion-image bumps ir flow-ci hold-classes hold-classes-fails

# ==========================================================================
# Floorplan: outline, macros, pins, taps, grid, scan flops
# ==========================================================================
floorplan: synth
	@flow/stage.sh --log $(FLOW_DIR)/floorplan.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/floorplan.stamp $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def -- \
	  $(SYNTH_NET) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_EXTRA) -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl

# ==========================================================================
# Placement: timing-driven global placement, repair, legalization
# ==========================================================================
place: floorplan
	@flow/stage.sh --log $(FLOW_DIR)/place.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/place.stamp $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v \
	  $(FLOW_DIR)/place.figures $(FLOW_DIR)/scan_chains.txt -- \
	  $(FLOW_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_order.py \
	  $(PNR_HOOK_PLACE) $(FLOW_EXTRA) -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/place.tcl
	@cat $(FLOW_DIR)/place.figures

# ==========================================================================
# Clock trees, constraints re-read, timing and hold repair
# ==========================================================================
cts: place
	@flow/stage.sh --log $(FLOW_DIR)/cts.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/cts.stamp $(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.figures $(FLOW_DIR)/scan_chains_cts.txt -- \
	  $(FLOW_DIR)/place.odb $(FLOW_COMMON) flow/cts.tcl flow/scan_stitch.tcl flow/scan_order.py \
	  $(PNR_HOOK_CTS) $(PNR_HOOK_HOLD) -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/cts.tcl
	@cat $(FLOW_DIR)/cts.figures

# ==========================================================================
# Hold in scan shift across the three trees
# ==========================================================================
hold: cts
	@flow/stage.sh --log $(FLOW_DIR)/hold.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/hold.stamp $(FLOW_DIR)/hold.odb -- \
	  $(FLOW_DIR)/cts.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/hold.tcl $(PNR_HOOK_HOLD) -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/hold.tcl
	@grep '^hold:' $(FLOW_DIR)/hold.log

# ==========================================================================
# Global route, repair, fill and detailed route
# ==========================================================================
route: hold
	@flow/stage.sh --log $(FLOW_DIR)/route.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/route.stamp $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def $(FLOW_DIR)/route.v \
	  $(FLOW_DIR)/route.figures -- \
	  $(FLOW_DIR)/hold.odb $(FLOW_COMMON) flow/route.tcl $(PNR_HOOK_HOLD) -- \
	  env $(FLOW_ENV) $(PNR_RUN) flow/route.tcl
	@cat $(FLOW_DIR)/groute.figures $(FLOW_DIR)/route.figures

# ==========================================================================
# Final DEF and GDS
# ==========================================================================
GDS_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

eco: route
	@flow/stage.sh --log $(FLOW_DIR)/eco.log --fail-on '$(PNR_REFUSED)' \
	  $(FLOW_DIR)/eco.stamp $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v $(FLOW_DIR)/eco_flow.figures -- \
	  $(FLOW_DIR)/route.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/eco.tcl flow/eco_shift.tcl $(PNR_HOOK_ECO) \
	  $(PNR_HOOK_HOLD) -- \
	  env $(FLOW_ENV) sh -c '$(PNR_RUN) flow/eco.tcl && $(PNR_RUN) flow/eco_shift.tcl'
	@grep '^eco' $(FLOW_DIR)/eco.log

final: eco
	@flow/stage.sh --log $(FLOW_DIR)/final.log \
	  $(FLOW_DIR)/final.stamp $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds -- \
	  $(FLOW_DIR)/eco.def flow/gds.py -- \
	  sh -c 'cp $(FLOW_DIR)/eco.def $(FLOW_DIR)/final.def && \
	    $(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def --top $(TOP) \
	      --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEF) --gds $(GDS_CELLS) \
	      --allow-empty "fake(ram|regfile).*" --out $(FLOW_DIR)/final.gds'
	@tail -n 1 $(FLOW_DIR)/final.log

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
	  --platform $(PLATFORM_DIR)

# The check must refuse a layout that breaks its rules.
check-floorplan-fails:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings flow/settings.tcl --platform $(PLATFORM_DIR) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-fails: the bad layout passed" >&2; exit 1; \
	fi
	@grep -c '^MISS' $(FLOW_DIR)/check_floorplan_bad.log | sed 's/^/check-floorplan-fails: misses found on the bad layout: /'

# ==========================================================================
# Routed layout against the floorplan, scan and cell targets
# ==========================================================================
# Flops that stay out of the chains besides the reset synchronizers, by
# name (a later release's own)
LAYOUT_UNSCANNED ?=

check-layout: final
	@python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR)
	@python3 scripts/check_layout.py --def $(FLOW_DIR)/final.def --chains-out $(FLOW_DIR)/scan_chains.def.txt \
	  $(foreach pattern,$(LAYOUT_UNSCANNED),--unscanned '$(pattern)')

# ==========================================================================
# Hold cells by padded endpoint and by the stage that added them
# ==========================================================================
# The routed layout holds at most a tenth of the synthesized cell count.
HOLD_STAGES     := place cts hold route eco
HOLD_STAGE_DEFS ?= $(foreach stage,$(HOLD_STAGES),$(stage)=$(FLOW_DIR)/$(stage).def)
hold-classes: eco
	@python3 scripts/hold_classes.py $(foreach item,$(HOLD_STAGE_DEFS),--stage $(item)) \
	  --lef $(GDS_LEF) --out $(FLOW_DIR)/hold_classes.rpt \
	  --limit $$(awk '$$1 == "cells" { print int($$2 / 10) }' $(SYNTH_DIR)/cells.rpt)

# The check must refuse a layout over its limit.
hold-classes-fails:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/hold_classes.py --stage eco=tests/cases/hold_over/routed.def --lef $(GDS_LEF) \
	    --limit $$(cat tests/cases/hold_over/limit.txt) > $(FLOW_DIR)/hold_classes_bad.log 2>&1; then \
	  echo "hold-classes-fails: the layout over the limit passed" >&2; exit 1; \
	fi
	@grep '^MISS' $(FLOW_DIR)/hold_classes_bad.log | sed 's/^/hold-classes-fails: /'

# Chain definitions alone, for the shift simulation: only a broken chain
# stops it.
scan-chains: final
	@python3 scripts/check_layout.py --def $(FLOW_DIR)/final.def --chains-out $(FLOW_DIR)/scan_chains.def.txt \
	  --chains-only

# The check must refuse a routed layout that breaks its rules.
check-layout-fails:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_layout.py --def tests/cases/layout_bad/routed.def --chains 2 \
	    > $(FLOW_DIR)/check_layout_bad.log 2>&1; then \
	  echo "check-layout-fails: the bad layout passed" >&2; exit 1; \
	fi
	@grep -c '^MISS' $(FLOW_DIR)/check_layout_bad.log | sed 's/^/check-layout-fails: misses found on the bad layout: /'

# ==========================================================================
# Early sign-off on the placed layout, every mode
# ==========================================================================
early: place
	@test -f $(SIGNOFF_CFG) || { echo "early: $(SIGNOFF_CFG) is missing" >&2; exit 1; }
	signoff run $(SIGNOFF_CFG) -j $(THREADS) -D build=$(patsubst %/,%,$(dir $(FLOW_DIR))) \
	  --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early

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
# Sign-off of the routed layout and the project's own checks
# ==========================================================================
# The top Makefile runs the sign-off command; the layout it judges is built
# first. The own checks run apart, so that a miss of one of them does not
# keep the command from running.
signoff: final bumps

signoff-own: check-layout check-layout-fails check-floorplan-fails clock-ports clock-ports-fails \
             clock-ports-unrun-fails hold-classes hold-classes-fails scan-shift scan-shift-fails \
             gate-bist gate-bist-fails gate-bist-macros gate-bist-macros-fails gate-bist-table reset-x reset-x-fails \
             mutant-equiv mutant-equiv-fails mutant-proof mutant-proof-fails

# ==========================================================================
# Mutant proofs by model checking
# ==========================================================================
# Each mutant of PROOF_NAMES is proved equal to the design by model checking
# a miter of one scope (scripts/mutant_proof.sh, runs/mutants.rst). The
# shifted-count mutant reads a stale count in its first message, the
# skipped-load mutant sends the record read before, the drain mutant keeps
# a transaction through a datapath reset of one cycle, and the bridge
# mutant with hclk at 1.0 ns writes new bus data, so mutant-proof-fails
# must see the bounded search find a difference in each.
PROOF_DIR    := build/mutant_proof
PROOF_NAMES  ?= record_counts_reset record_counts_retx window_read_enable drain_fetch_reset bridge_launch
PROOF_WALL_S ?= 1200
MUTANT_SRC   ?= .
.PHONY: mutant-proof mutant-proof-fails
mutant-proof:
	@failed=0; \
	for name in $(PROOF_NAMES); do \
	  env PROOF_WALL_S=$(PROOF_WALL_S) MUTANT_SRC=$(MUTANT_SRC) scripts/mutant_proof.sh $$name $(PROOF_DIR)/$$name prove || failed=1; \
	done; \
	test $$failed -eq 0

mutant-proof-fails:
	@if env PROOF_WALL_S=600 MUTANT_SRC=$(MUTANT_SRC) scripts/mutant_proof.sh record_counts_shifted $(PROOF_DIR)/record_counts_shifted bmc; then \
	  echo "mutant-proof-fails: a mutant that reads a stale count was passed" >&2; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(PROOF_DIR)/record_counts_shifted/bmc.log || \
	  { echo "mutant-proof-fails: no counterexample was reported" >&2; exit 1; }
	@echo "mutant-proof-fails: the stale count is found"
	@if env PROOF_WALL_S=600 MUTANT_SRC=$(MUTANT_SRC) scripts/mutant_proof.sh window_read_skip $(PROOF_DIR)/window_read_skip bmc; then \
	  echo "mutant-proof-fails: a mutant that sends a stale record was passed" >&2; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(PROOF_DIR)/window_read_skip/bmc.log || \
	  { echo "mutant-proof-fails: no counterexample was reported" >&2; exit 1; }
	@echo "mutant-proof-fails: the stale record is found"
	@if env PROOF_WALL_S=600 MUTANT_SRC=$(MUTANT_SRC) scripts/mutant_proof.sh drain_fetch_short $(PROOF_DIR)/drain_fetch_short bmc; then \
	  echo "mutant-proof-fails: a drain mutant with one-cycle resets was passed" >&2; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(PROOF_DIR)/drain_fetch_short/bmc.log || \
	  { echo "mutant-proof-fails: no counterexample was reported" >&2; exit 1; }
	@echo "mutant-proof-fails: the transaction kept through a short reset is found"
	@if env PROOF_WALL_S=600 MUTANT_SRC=$(MUTANT_SRC) scripts/mutant_proof.sh bridge_launch_fast $(PROOF_DIR)/bridge_launch_fast bmc; then \
	  echo "mutant-proof-fails: a bridge mutant with hclk at 1.0 ns was passed" >&2; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(PROOF_DIR)/bridge_launch_fast/bmc.log || \
	  { echo "mutant-proof-fails: no counterexample was reported" >&2; exit 1; }
	@echo "mutant-proof-fails: the write of new bus data with hclk at 1.0 ns is found"

# ==========================================================================
# Insertion delay and skew at the port registers
# ==========================================================================
CLOCK_SKEW_PS    ?= 30
CLOCK_LATENCY_PS ?= 400
CLOCK_REPORT     ?= $(FLOW_DIR)/clock_ports.rpt
CLOCK_DB         ?= $(FLOW_DIR)/eco.odb
CLOCK_LAYOUT     ?= eco
CLOCK_SDC ?= constraints/sre_func.sdc
clock-ports: $(CLOCK_LAYOUT)
	@env PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_OUT=$(CLOCK_REPORT) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_LATENCY_PS=$(CLOCK_LATENCY_PS) \
	  FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/clock_ports.tcl > $(CLOCK_REPORT:.rpt=.log) 2>&1 || \
	  { tail -n 5 $(CLOCK_REPORT:.rpt=.log); grep '^MISS' $(CLOCK_REPORT) | head -n 10; exit 1; }
	@cat $(CLOCK_REPORT)

# The check must refuse limits that the routed tree cannot meet. A failed
# make alone proves nothing, because a check that stops before its report
# fails too. The report and log are removed first, and this run's report
# must hold both kinds of miss at the tight limits.
CLOCK_TIGHT      := tests/cases/clock_ports_tight/limits.mk
CLOCK_BAD_REPORT ?= $(FLOW_DIR)/clock_ports_bad.rpt
clock-ports-fails: $(CLOCK_LAYOUT)
	@mkdir -p $(dir $(CLOCK_BAD_REPORT))
	@rm -f $(CLOCK_BAD_REPORT) $(CLOCK_BAD_REPORT:.rpt=.log)
	@if $(MAKE) --no-print-directory clock-ports CLOCK_REPORT=$(CLOCK_BAD_REPORT) \
	    $$(sed -n 's/^\(CLOCK_[A-Z_]*\) *:= *\([0-9]*\)$$/\1=\2/p' $(CLOCK_TIGHT)) \
	    > $(CLOCK_BAD_REPORT:.rpt=.make.log) 2>&1; then \
	  echo "clock-ports-fails: the tight limits passed" >&2; exit 1; \
	fi
	@latency=$$(sed -n 's/^CLOCK_LATENCY_PS *:= *\([0-9]*\)$$/\1/p' $(CLOCK_TIGHT)); \
	if ! grep -Eqs "^MISS (slow|fast) [a-z]+: insertion delay [0-9.]+ ps over $$latency ps$$" $(CLOCK_BAD_REPORT) || \
	   ! grep -Eqs '^MISS (slow|fast) [a-z]+: [^ ]+ is -?[0-9.]+ ps from the mean$$' $(CLOCK_BAD_REPORT) || \
	   ! grep -Eqs '^clock_ports: [1-9][0-9]* misses' $(CLOCK_BAD_REPORT:.rpt=.log); then \
	  tail -n 5 $(CLOCK_BAD_REPORT:.rpt=.make.log) >&2; \
	  echo "clock-ports-fails: the check left no report of its misses at the tight limits" >&2; exit 1; \
	fi
	@grep -c '^MISS' $(CLOCK_BAD_REPORT) | sed 's/^/clock-ports-fails: misses found with the tight limits: /'

# The failing case must itself fail when the check cannot run. Here the
# routed database is missing, so the layout tool stops before the report.
CLOCK_UNRUN := tests/cases/clock_ports_unrun/settings.mk
clock-ports-unrun-fails:
	@mkdir -p $(FLOW_DIR)
	@if $(MAKE) --no-print-directory clock-ports-fails CLOCK_LAYOUT= \
	    CLOCK_BAD_REPORT=$(FLOW_DIR)/clock_ports_unrun.rpt \
	    $$(sed -n 's/^\(CLOCK_[A-Z_]*\) *:= *\([^ ]*\)$$/\1=\2/p' $(CLOCK_UNRUN)) \
	    > $(FLOW_DIR)/clock_ports_unrun.fails.log 2>&1; then \
	  echo "clock-ports-unrun-fails: the failing case passed without a report" >&2; exit 1; \
	fi
	@grep -q '^clock-ports-fails: the check left no report' $(FLOW_DIR)/clock_ports_unrun.fails.log || \
	  { cat $(FLOW_DIR)/clock_ports_unrun.fails.log; \
	    echo "clock-ports-unrun-fails: the failing case stopped for another reason" >&2; exit 1; }
	@echo "clock-ports-unrun-fails: the failing case refuses a check that wrote no report"

# ==========================================================================
# Routing congestion at global route, from the layout entering routing
# ==========================================================================
CONGESTION_IMAGE ?= runs/sre_congestion.png
congestion-image: hold
	@flow/stage.sh --log $(FLOW_DIR)/congestion.log \
	  $(FLOW_DIR)/congestion.stamp $(FLOW_DIR)/congestion.csv $(CONGESTION_IMAGE) -- \
	  $(FLOW_DIR)/hold.def flow/congestion_image.tcl flow/congestion_map.py flow/settings.tcl -- \
	  sh -c 'env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(FLOW_DIR)/hold.def \
	      FLOW_CONGESTION_REPORT=$(FLOW_DIR)/congestion.rpt FLOW_CONGESTION_MAP=$(FLOW_DIR)/congestion.csv \
	      openroad -gui flow/congestion_image.tcl && \
	    python3 flow/congestion_map.py --csv $(FLOW_DIR)/congestion.csv --png $(CONGESTION_IMAGE)'
	@grep '^congestion_map' $(FLOW_DIR)/congestion.log

# ==========================================================================
# Picture of the routed layout
# ==========================================================================
ROUTE_IMAGE ?= runs/sre_route.png
route-image: final
	@flow/stage.sh --log $(FLOW_DIR)/route_image.log \
	  $(FLOW_DIR)/route_image.stamp $(ROUTE_IMAGE) -- \
	  $(FLOW_DIR)/final.def flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(FLOW_DIR)/final.def \
	      FLOW_IMAGE=$(ROUTE_IMAGE) openroad -exit flow/image.tcl

# ==========================================================================
# README picture: units, macro roles and the M7 reservation
# ==========================================================================
README_IMAGE ?= doc/sre_floorplan.png
readme-image: final
	@flow/stage.sh --log $(FLOW_DIR)/readme_image.log \
	  $(FLOW_DIR)/readme_image.stamp $(README_IMAGE) -- \
	  $(FLOW_DIR)/final.def flow/floorplan_image.py -- \
	  $(PYTHON_EXE) flow/floorplan_image.py --def $(FLOW_DIR)/final.def --lef $(GDS_LEF) \
	    --width 600 --title 'sre_top, routed layout' --out $(README_IMAGE)
	@tail -n 1 $(FLOW_DIR)/readme_image.log

# ==========================================================================
# CI part: synthesis to placement, checks and equivalence
# ==========================================================================
flow-ci: place check-floorplan check-floorplan-fails early equiv equiv-place
