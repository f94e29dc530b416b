# ============================================================================
# eco3_release.mk : own checks and hand-off of the release 1.3 layout
# ============================================================================
# Included by the top Makefile after eco/eco3.mk. Release 1.2's own checks
# and hand-off run in a recursive make pointed at release 1.3's folders and
# patched sources, as eco/eco2_release.mk does for release 1.2.

ECO3_HANDOFF_DIR := $(ECO3_DIR)/handoff
ECO3_LAYOUT      := $(addprefix $(ECO3_FLOW)/,eco.odb eco.def eco.v final.def final.gds) \
                    $(addprefix $(ECO3_SYNTH_DIR)/,$(TOP).v cells.rpt)
ECO3_GATE_SRC    := $(ECO3_DIR)/gate_src
ECO3_OWN_RTL      = $(call design_files,design_eco3.json) $(addprefix $(ECO3_SRC)/,$(ECO2_TIE_MODELS))

# The bridge's synchronizers of the other side's reset stay out of the
# chains like the other reset synchronizers
ECO3_UNSCANNED   := u_bridge\.u_(core_hreset|fabric_creset)\.stage_[12]

.PHONY: eco3-own-layout eco3-gate-src signoff-own-eco3 eco3-unscanned-fails eco3-spare-reach \
        handoff-1.3 handoff-eco3 handoff-tap-eco3 handoff-check-eco3 handoff-tap-fails-eco3 handoff-fails-eco3

# ----------------------------------------------------------------------------
# Layout and patched sources
# ----------------------------------------------------------------------------

eco3-own-layout: eco3-final eco3-synth
	@for file in $(ECO3_LAYOUT); do \
	  test -f $$file || { echo "eco3-own-layout: $$file is missing" >&2; exit 1; }; \
	done

eco3-gate-src: eco3-src
	@flow/stage.sh --log $(ECO3_DIR)/gate_src.log $(ECO3_DIR)/gate_src.stamp $(ECO3_GATE_SRC)/tb/gate -- \
	  $(ECO3_SRC)/tb/gate $(ECO_GATE_PATCH) -- \
	  sh -c 'rm -rf $(ECO3_GATE_SRC) && mkdir -p $(ECO3_GATE_SRC)/tb && cp -r $(ECO3_SRC)/tb/gate $(ECO3_GATE_SRC)/tb && \
	    patch -s -p1 -d $(ECO3_GATE_SRC) --no-backup-if-mismatch < $(ECO_GATE_PATCH)'

# ----------------------------------------------------------------------------
# Own checks on the release 1.3 layout
# ----------------------------------------------------------------------------

ECO3_OWN_VARS = BUILD=$(ECO3_DIR) FLOW_DIR=$(ECO3_FLOW) SYNTH_DIR=$(ECO3_SYNTH_DIR) \
                BENCH_RTL="$(ECO3_OWN_RTL)" \
                BENCH_MODELS="$(addprefix $(ECO3_SRC)/,$(BENCH_MODELS))" \
                BENCH_SOURCES="$(addprefix $(ECO3_SRC)/,$(BENCH_SOURCES))" \
                RESET_X_SOURCES="$(addprefix $(ECO3_SRC)/,$(RESET_X_SOURCES))" \
                RESET_X_BAD_ROOT=$(ECO3_DIR)/gate/reset_x_bad/$(ECO3_SRC) \
                GATE_MONITOR="$(addprefix $(ECO3_GATE_SRC)/,$(GATE_MONITOR))" \
                GATE_BIST_RUNS="$(ECO_GATE_BIST_RUNS)" GATE_MACRO_RUNS="$(ECO_GATE_MACRO_RUNS)" \
                GATE_LAYOUT= CLOCK_LAYOUT= \
                GATE_TABLE=$(ECO3_GATE_SRC)/tb/gate/bist_table.py GATE_TABLE_ARGS="--tap-only $(ECO3_DIR)/gate/bist" \
                LAYOUT_UNSCANNED='$(ECO3_UNSCANNED)' \
                HOLD_STAGE_DEFS="$(HOLD_STAGE_DEFS) eco1=$(ECO_FLOW)/eco.def eco2=$(ECO2_FLOW)/eco.def \
                                 eco3=$(ECO3_FLOW)/eco.def"

signoff-own-eco3: eco3-own-layout eco3-gate-src
	@rm -f $(ECO3_FLOW)/clock_ports_bad.rpt
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO3_OWN_VARS) -o final -o eco $(ECO_OWN_TARGETS) || status=1; \
	if [[ " $(ECO_OWN_TARGETS) " == *" clock-ports-fails "* ]] && \
	   ! grep -q '^MISS' $(ECO3_FLOW)/clock_ports_bad.rpt 2> /dev/null; then \
	  echo "signoff-own-eco3: clock-ports-fails left no misses in $(ECO3_FLOW)/clock_ports_bad.rpt" >&2; \
	  status=1; \
	fi; \
	exit $$status

# Release 1.2's list of unscanned flops on release 1.3's layout: the check
# must name the four new flops and nothing else
eco3-unscanned-fails: eco3-own-layout
	@mkdir -p $(ECO3_FLOW)/bad
	@if python3 scripts/check_layout.py --def $(ECO3_FLOW)/final.def > $(ECO3_FLOW)/bad/unscanned.log 2>&1; then \
	  echo "eco3-unscanned-fails: the new flops passed without their listing" >&2; exit 1; \
	fi
	@grep -q '^MISS unscanned: 4 flops are outside the chains and not listed, such as u_bridge\.u_core_hreset\.stage_1' \
	    $(ECO3_FLOW)/bad/unscanned.log && \
	  test $$(grep -c '^MISS' $(ECO3_FLOW)/bad/unscanned.log) -eq 1 || \
	  { cat $(ECO3_FLOW)/bad/unscanned.log; \
	    echo "eco3-unscanned-fails: the new flops were not reported alone" >&2; exit 1; }
	@grep '^MISS' $(ECO3_FLOW)/bad/unscanned.log | sed 's/^/eco3-unscanned-fails: /'

# Release 1.3 uses no spare, so every register must still reach a complete
# cluster
eco3-spare-reach: eco3-own-layout
	@$(MAKE) --no-print-directory spare-reach SPARE_DEF=$(ECO3_FLOW)/final.def SPARE_DIR=$(ECO3_DIR)/spare_reach

# ----------------------------------------------------------------------------
# Hand-off views of the release 1.3 database
# ----------------------------------------------------------------------------

ECO3_HANDOFF_VARS = BUILD=$(ECO3_DIR) FLOW_DIR=$(ECO3_FLOW) SYNTH_DIR=$(ECO3_SYNTH_DIR) \
                    HANDOFF_DIR=$(ECO3_HANDOFF_DIR)

# The new flops join no chain, so the chains must still be release 1.0's
ECO3_CHAINS_COMPARE = python3 scripts/compare_chains.py --chains $(ECO3_HANDOFF_DIR)/sre_top.chains \
                      --reference $(ECO_BASE_DIR)/sre_top.chains --label 'release 1.0'

# The TAP instruction list takes the version field from the revision ties
# of the hand-off netlist, and must give revision 3
ECO3_IDCODE      := 3C5E_0001
ECO3_TAP_LIST     = python3 flow/handoff_tap.py --rtl $(ECO3_SRC)/rtl/sre_tap.sv
ECO3_TAP_COMPARE  = $(ECO3_TAP_LIST) --netlist $(ECO3_HANDOFF_DIR)/sre_top.v --check $(ECO3_IDCODE)

handoff-1.3: handoff-eco3

handoff-eco3: eco3-own-layout eco-chains-base
	@$(MAKE) --no-print-directory $(ECO3_HANDOFF_VARS) -o final -o bumps handoff-views
	@$(MAKE) --no-print-directory handoff-tap-eco3
	@status=0; \
	$(MAKE) --no-print-directory $(ECO3_HANDOFF_VARS) handoff-check || status=1; \
	$(ECO3_CHAINS_COMPARE) || status=1; \
	$(ECO3_TAP_COMPARE) || status=1; \
	exit $$status

handoff-tap-eco3: eco3-src
	@$(ECO3_TAP_LIST) --netlist $(ECO3_HANDOFF_DIR)/sre_top.v --out $(ECO3_HANDOFF_DIR)/sre_top.tap

handoff-check-eco3: eco-chains-base
	@status=0; \
	$(MAKE) --no-print-directory $(ECO3_HANDOFF_VARS) handoff-check || status=1; \
	$(ECO3_CHAINS_COMPARE) || status=1; \
	$(ECO3_TAP_COMPARE) || status=1; \
	exit $$status

# Release 1.2's routed netlist reads revision 2, which release 1.3's list
# must refuse
handoff-tap-fails-eco3: eco2 eco3-src
	@mkdir -p $(ECO3_FLOW)/bad
	@if $(ECO3_TAP_LIST) --netlist $(ECO2_FLOW)/eco.v --check $(ECO3_IDCODE) \
	    > $(ECO3_FLOW)/bad/tap.log 2>&1; then \
	  echo "handoff-tap-fails-eco3: release 1.2's IDCODE passed as release 1.3's" >&2; exit 1; \
	fi
	@grep "^MISS tap: IDCODE 32'h2C5E0001" $(ECO3_FLOW)/bad/tap.log || \
	  { cat $(ECO3_FLOW)/bad/tap.log; echo "handoff-tap-fails-eco3: the IDCODE miss was not reported" >&2; exit 1; }

handoff-fails-eco3: eco-chains-base
	@$(MAKE) --no-print-directory $(ECO3_HANDOFF_VARS) handoff-fails
	@mkdir -p $(ECO3_HANDOFF_DIR)/bad
	@sed -f $(ECO_CHAINS_BAD) $(ECO3_HANDOFF_DIR)/sre_top.chains > $(ECO3_HANDOFF_DIR)/bad/sre_top.changed.chains
	@if python3 scripts/compare_chains.py --chains $(ECO3_HANDOFF_DIR)/bad/sre_top.changed.chains \
	    --reference $(ECO_BASE_DIR)/sre_top.chains --label 'release 1.0' \
	    > $(ECO3_HANDOFF_DIR)/bad/compare_chains.log 2>&1; then \
	  echo "handoff-fails-eco3: the changed chain order passed" >&2; exit 1; \
	fi
	@grep -q '^MISS chains: chain 9 line ' $(ECO3_HANDOFF_DIR)/bad/compare_chains.log || \
	  { cat $(ECO3_HANDOFF_DIR)/bad/compare_chains.log; \
	    echo "handoff-fails-eco3: the change in chain 9 was not reported" >&2; exit 1; }
	@echo "handoff-fails-eco3: the bad views and the changed chain order are refused"

# ----------------------------------------------------------------------------
# Sign-off builds every release
# ----------------------------------------------------------------------------

signoff: eco2-final eco2-synth eco3-final eco3-synth

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

# The cells that release 1.3 added and removed, against release 1.2's
# routed layout, with the two clock leaf buffers that the new flops join
.PHONY: eco3-image
eco3-image: eco3
	@flow/stage.sh --log $(ECO3_FLOW)/eco3_image.log $(ECO3_FLOW)/eco3_image.stamp runs/sre_eco3_change.png -- \
	  $(ECO2_FLOW)/eco.def $(ECO3_FLOW)/eco.def flow/eco_image.py -- \
	  python3 flow/eco_image.py --before $(ECO2_FLOW)/eco.def --after $(ECO3_FLOW)/eco.def \
	    --mark clkbuf_leaf_4_hclk --mark clkbuf_leaf_86_clk --out runs/sre_eco3_change.png
	@tail -n 1 $(ECO3_FLOW)/eco3_image.log
