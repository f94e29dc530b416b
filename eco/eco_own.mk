# ============================================================================
# eco_own.mk : own checks and hand-off of the release 1.1 layout
# ============================================================================
# Included by the top Makefile after eco/eco.mk. The release 1.0 recipes run
# unchanged in a recursive make, pointed at the ECO's folders and the
# patched sources, so that release 1.0's targets and results stay as they are.

ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

# The ECO stage and the synthesis of the patched RTL write these files
ECO_LAYOUT         := $(addprefix $(ECO_FLOW)/,eco.odb eco.def eco.v final.def final.gds) \
                      $(addprefix $(ECO_SYNTH_DIR)/,$(TOP).v cells.rpt)
ECO_LAYOUT_TARGETS ?= eco1-final eco1-synth

# Gate-level monitors and table, patched for the runs that drive the TAP alone
ECO_GATE_SRC    := $(ECO_DIR)/gate_src
ECO_GATE_PATCH  := eco/eco1_gate.patch

.PHONY: eco-own-layout eco-gate-src signoff-own-eco eco-chains-base handoff handoff-eco handoff-check-eco \
        handoff-fails-eco

# ----------------------------------------------------------------------------
# ECO layout and patched sources
# ----------------------------------------------------------------------------

eco-own-layout: $(ECO_LAYOUT_TARGETS)
	@for file in $(ECO_LAYOUT); do \
	  test -f $$file || { echo "eco-own-layout: $$file is missing" >&2; exit 1; }; \
	done

eco-gate-src: eco-src
	@flow/stage.sh --log $(ECO_DIR)/gate_src.log $(ECO_DIR)/gate_src.stamp $(ECO_GATE_SRC)/tb/gate -- \
	  $(ECO_SRC)/tb/gate $(ECO_GATE_PATCH) -- \
	  sh -c 'rm -rf $(ECO_GATE_SRC) && mkdir -p $(ECO_GATE_SRC)/tb && cp -r $(ECO_SRC)/tb/gate $(ECO_GATE_SRC)/tb && \
	    patch -s -p1 -d $(ECO_GATE_SRC) --no-backup-if-mismatch < $(ECO_GATE_PATCH)'

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

# Release 1.0's BIST runs with the patched bench, and the runs that drive
# the TAP alone from power-on, each with the runs the monitor must time.
# The patched bist and bist_fault tests open with a run from the TAP alone,
# and bist adds TAP starts while enabled and the same-cycle cases.
ECO_ALONE           := +bist_runs=1 +bist_sources=tap
ECO_GATE_BIST_RUNS  := '+test=bist +bist_runs=9' \
                       '+test=bist_fault +mem_fault=1 +bist_runs=3' \
                       '+test=bist_fault +mem_fault=0 +bist_runs=3' \
                       '+test=bist_tap_only $(ECO_ALONE)' \
                       '+test=bist_tap_only +mem_fault=1 $(ECO_ALONE)'
ECO_GATE_MACRO_RUNS := $(foreach macro,$(GATE_MACROS),$(foreach value,1 0, \
                       '+test=bist_fault +mem_fault=$(value) +mem_fault_macro=$(macro) +bist_runs=3' \
                       '+test=bist_tap_only +mem_fault=$(value) +mem_fault_macro=$(macro) $(ECO_ALONE)'))

# Hold cells are classed by the release 1.0 stages and the ECO as a stage
# of its own. The layout is taken as built: -o for the first make, and
# CLOCK_LAYOUT for the one that the failing case of clock-ports starts.
ECO_OWN_VARS = BUILD=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_SYNTH_DIR) \
               BENCH_RTL="$(addprefix $(ECO_SRC)/,$(BENCH_RTL))" \
               BENCH_MODELS="$(addprefix $(ECO_SRC)/,$(BENCH_MODELS))" \
               BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" \
               RESET_X_SOURCES="$(addprefix $(ECO_SRC)/,$(RESET_X_SOURCES))" \
               RESET_X_BAD_ROOT=$(ECO_DIR)/gate/reset_x_bad/$(ECO_SRC) \
               GATE_MONITOR="$(addprefix $(ECO_GATE_SRC)/,$(GATE_MONITOR))" \
               GATE_BIST_RUNS="$(ECO_GATE_BIST_RUNS)" GATE_MACRO_RUNS="$(ECO_GATE_MACRO_RUNS)" \
               GATE_LAYOUT= CLOCK_LAYOUT= \
               GATE_TABLE=$(ECO_GATE_SRC)/tb/gate/bist_table.py GATE_TABLE_ARGS="--tap-only $(ECO_DIR)/gate/bist" \
               HOLD_STAGE_DEFS="$(HOLD_STAGE_DEFS) eco1=$(ECO_FLOW)/eco.def"

ECO_OWN_TARGETS ?= check-layout check-layout-fails check-floorplan-fails clock-ports clock-ports-fails \
                   hold-classes hold-classes-fails scan-shift scan-shift-fails gate-bist gate-bist-fails \
                   gate-bist-macros gate-bist-macros-fails gate-bist-table reset-x reset-x-fails

# Every target runs whatever the others give. The failing case of
# clock-ports also passes when its make stops before the report is written,
# so the report's misses are checked here as well.
signoff-own-eco: eco-own-layout eco-gate-src
	@rm -f $(ECO_FLOW)/clock_ports_bad.rpt
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_VARS) -o final -o eco $(ECO_OWN_TARGETS) || status=1; \
	if [[ " $(ECO_OWN_TARGETS) " == *" clock-ports-fails "* ]] && \
	   ! grep -q '^MISS' $(ECO_FLOW)/clock_ports_bad.rpt 2> /dev/null; then \
	  echo "signoff-own-eco: clock-ports-fails left no misses in $(ECO_FLOW)/clock_ports_bad.rpt" >&2; \
	  status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the ECO database
# ----------------------------------------------------------------------------

ECO_HANDOFF_VARS = BUILD=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_SYNTH_DIR) \
                   HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# Release 1.0's chain definitions, traced again from its routed DEF
ECO_BASE_DIR := $(ECO_HANDOFF_DIR)/release_1_0
eco-chains-base: final
	@flow/stage.sh --log $(ECO_BASE_DIR)/chains.log $(ECO_BASE_DIR)/chains.stamp $(ECO_BASE_DIR)/sre_top.chains -- \
	  $(FLOW_DIR)/final.def scripts/check_layout.py flow/handoff_chains.py -- \
	  sh -c 'python3 scripts/check_layout.py --def $(FLOW_DIR)/final.def --chains-only \
	      --chains-out $(ECO_BASE_DIR)/scan_chains.def.txt && \
	    python3 flow/handoff_chains.py --chains $(ECO_BASE_DIR)/scan_chains.def.txt --def $(FLOW_DIR)/final.def \
	      --out $(ECO_BASE_DIR)/sre_top.chains'
	@tail -n 1 $(ECO_BASE_DIR)/chains.log

# No flop is added or renamed by the ECO, so its chains must be release 1.0's
ECO_CHAINS_COMPARE = python3 scripts/compare_chains.py --chains $(ECO_HANDOFF_DIR)/sre_top.chains \
                     --reference $(ECO_BASE_DIR)/sre_top.chains --label 'release 1.0'

handoff-1.1: handoff-eco

handoff-eco: eco-own-layout eco-chains-base
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) -o final -o bumps handoff-views
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff-check || status=1; \
	$(ECO_CHAINS_COMPARE) || status=1; \
	exit $$status

handoff-check-eco: eco-chains-base
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff-check || status=1; \
	$(ECO_CHAINS_COMPARE) || status=1; \
	exit $$status

# Release 1.0's bad views against the ECO's, and a changed chain order
ECO_CHAINS_BAD := tests/cases/chains_changed/chains.sed
handoff-fails-eco: eco-chains-base
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff-fails
	@mkdir -p $(ECO_HANDOFF_DIR)/bad
	@sed -f $(ECO_CHAINS_BAD) $(ECO_HANDOFF_DIR)/sre_top.chains > $(ECO_HANDOFF_DIR)/bad/sre_top.changed.chains
	@if python3 scripts/compare_chains.py --chains $(ECO_HANDOFF_DIR)/bad/sre_top.changed.chains \
	    --reference $(ECO_BASE_DIR)/sre_top.chains --label 'release 1.0' \
	    > $(ECO_HANDOFF_DIR)/bad/compare_chains.log 2>&1; then \
	  echo "handoff-fails-eco: the changed chain order passed" >&2; exit 1; \
	fi
	@grep -q '^MISS chains: chain 9 line ' $(ECO_HANDOFF_DIR)/bad/compare_chains.log || \
	  { cat $(ECO_HANDOFF_DIR)/bad/compare_chains.log; \
	    echo "handoff-fails-eco: the change in chain 9 was not reported" >&2; exit 1; }
	@grep '^MISS' $(ECO_HANDOFF_DIR)/bad/compare_chains.log | cut -c1-160
	@echo "handoff-fails-eco: the bad views and the changed chain order are refused"
