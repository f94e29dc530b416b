# ============================================================================
# eco2_release.mk : own checks and hand-off of the release 1.2 layout
# ============================================================================
# Included by the top Makefile after eco/eco2.mk. Release 1.1's own checks
# and hand-off run in a recursive make pointed at release 1.2's folders and
# patched sources, as eco/eco_own.mk does for release 1.1.

ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_LAYOUT      := $(addprefix $(ECO2_FLOW)/,eco.odb eco.def eco.v final.def final.gds) \
                    $(addprefix $(ECO2_SYNTH_DIR)/,$(TOP).v cells.rpt)
ECO2_GATE_SRC    := $(ECO2_DIR)/gate_src

.PHONY: eco2-own-layout eco2-gate-src signoff-own-eco2 handoff-eco2 handoff-check-eco2 handoff-fails-eco2

# ----------------------------------------------------------------------------
# Layout and patched sources
# ----------------------------------------------------------------------------

eco2-own-layout: eco2-final eco2-synth
	@for file in $(ECO2_LAYOUT); do \
	  test -f $$file || { echo "eco2-own-layout: $$file is missing" >&2; exit 1; }; \
	done

eco2-gate-src: eco2-src
	@flow/stage.sh --log $(ECO2_DIR)/gate_src.log $(ECO2_DIR)/gate_src.stamp $(ECO2_GATE_SRC)/tb/gate -- \
	  $(ECO2_SRC)/tb/gate $(ECO_GATE_PATCH) -- \
	  sh -c 'rm -rf $(ECO2_GATE_SRC) && mkdir -p $(ECO2_GATE_SRC)/tb && cp -r $(ECO2_SRC)/tb/gate $(ECO2_GATE_SRC)/tb && \
	    patch -s -p1 -d $(ECO2_GATE_SRC) --no-backup-if-mismatch < $(ECO_GATE_PATCH)'

# ----------------------------------------------------------------------------
# Own checks on the release 1.2 layout
# ----------------------------------------------------------------------------

# Release 1.1's runs and targets, with the hold cells of both ECO stages.
# The RTL runs take the tie cells' behavioural models with the RTL, since
# the netlist runs get the kit's models of every cell.
ECO2_OWN_VARS = BUILD=$(ECO2_DIR) FLOW_DIR=$(ECO2_FLOW) SYNTH_DIR=$(ECO2_SYNTH_DIR) \
                BENCH_RTL="$(ECO2_BENCH_RTL) $(addprefix $(ECO2_SRC)/,$(ECO2_TIE_MODELS))" \
                BENCH_MODELS="$(addprefix $(ECO2_SRC)/,$(BENCH_MODELS))" \
                BENCH_SOURCES="$(addprefix $(ECO2_SRC)/,$(BENCH_SOURCES))" \
                RESET_X_SOURCES="$(addprefix $(ECO2_SRC)/,$(RESET_X_SOURCES))" \
                RESET_X_BAD_ROOT=$(ECO2_DIR)/gate/reset_x_bad/$(ECO2_SRC) \
                GATE_MONITOR="$(addprefix $(ECO2_GATE_SRC)/,$(GATE_MONITOR))" \
                GATE_BIST_RUNS="$(ECO_GATE_BIST_RUNS)" GATE_MACRO_RUNS="$(ECO_GATE_MACRO_RUNS)" \
                GATE_LAYOUT= CLOCK_LAYOUT= \
                GATE_TABLE=$(ECO2_GATE_SRC)/tb/gate/bist_table.py GATE_TABLE_ARGS="--tap-only $(ECO2_DIR)/gate/bist" \
                HOLD_STAGE_DEFS="$(HOLD_STAGE_DEFS) eco1=$(ECO_FLOW)/eco.def eco2=$(ECO2_FLOW)/eco.def"

signoff-own-eco2: eco2-own-layout eco2-gate-src
	@rm -f $(ECO2_FLOW)/clock_ports_bad.rpt
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO2_OWN_VARS) -o final -o eco $(ECO_OWN_TARGETS) || status=1; \
	if [[ " $(ECO_OWN_TARGETS) " == *" clock-ports-fails "* ]] && \
	   ! grep -q '^MISS' $(ECO2_FLOW)/clock_ports_bad.rpt 2> /dev/null; then \
	  echo "signoff-own-eco2: clock-ports-fails left no misses in $(ECO2_FLOW)/clock_ports_bad.rpt" >&2; \
	  status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the release 1.2 database
# ----------------------------------------------------------------------------

ECO2_HANDOFF_VARS = BUILD=$(ECO2_DIR) FLOW_DIR=$(ECO2_FLOW) SYNTH_DIR=$(ECO2_SYNTH_DIR) \
                    HANDOFF_DIR=$(ECO2_HANDOFF_DIR)

# The spares join no chain, so the chains must still be release 1.0's
ECO2_CHAINS_COMPARE = python3 scripts/compare_chains.py --chains $(ECO2_HANDOFF_DIR)/sre_top.chains \
                      --reference $(ECO_BASE_DIR)/sre_top.chains --label 'release 1.0'

# The TAP instruction list takes the version field from the ties that
# drive the revision nets of the hand-off netlist, and must give revision 2
ECO2_IDCODE      := 2C5E_0001
ECO2_TAP_LIST     = python3 flow/handoff_tap.py --rtl $(ECO2_SRC)/rtl/sre_tap.sv
ECO2_TAP_COMPARE  = $(ECO2_TAP_LIST) --netlist $(ECO2_HANDOFF_DIR)/sre_top.v --check $(ECO2_IDCODE)

.PHONY: handoff-tap-eco2 handoff-tap-fails-eco2
handoff-1.2: handoff-eco2

handoff-eco2: eco2-own-layout eco-chains-base
	@$(MAKE) --no-print-directory $(ECO2_HANDOFF_VARS) -o final -o bumps handoff-views
	@$(MAKE) --no-print-directory handoff-tap-eco2
	@status=0; \
	$(MAKE) --no-print-directory $(ECO2_HANDOFF_VARS) handoff-check || status=1; \
	$(ECO2_CHAINS_COMPARE) || status=1; \
	$(ECO2_TAP_COMPARE) || status=1; \
	exit $$status

handoff-tap-eco2: eco2-src
	@$(ECO2_TAP_LIST) --netlist $(ECO2_HANDOFF_DIR)/sre_top.v --out $(ECO2_HANDOFF_DIR)/sre_top.tap

handoff-check-eco2: eco-chains-base
	@status=0; \
	$(MAKE) --no-print-directory $(ECO2_HANDOFF_VARS) handoff-check || status=1; \
	$(ECO2_CHAINS_COMPARE) || status=1; \
	$(ECO2_TAP_COMPARE) || status=1; \
	exit $$status

# The rehearsal's netlist reads revision 3, which release 1.2's list must
# refuse
handoff-tap-fails-eco2: eco2m eco2-src
	@if $(ECO2_TAP_LIST) --netlist $(ECO2M_FLOW)/eco.v --check $(ECO2_IDCODE) \
	    > $(ECO2M_FLOW)/tap_bad.log 2>&1; then \
	  echo "handoff-tap-fails-eco2: the rehearsal's IDCODE passed as release 1.2's" >&2; exit 1; \
	fi
	@grep "^MISS tap: IDCODE 32'h3C5E0001" $(ECO2M_FLOW)/tap_bad.log || \
	  { cat $(ECO2M_FLOW)/tap_bad.log; echo "handoff-tap-fails-eco2: the IDCODE miss was not reported" >&2; exit 1; }

handoff-fails-eco2: eco-chains-base
	@$(MAKE) --no-print-directory $(ECO2_HANDOFF_VARS) handoff-fails
	@mkdir -p $(ECO2_HANDOFF_DIR)/bad
	@sed -f $(ECO_CHAINS_BAD) $(ECO2_HANDOFF_DIR)/sre_top.chains > $(ECO2_HANDOFF_DIR)/bad/sre_top.changed.chains
	@if python3 scripts/compare_chains.py --chains $(ECO2_HANDOFF_DIR)/bad/sre_top.changed.chains \
	    --reference $(ECO_BASE_DIR)/sre_top.chains --label 'release 1.0' \
	    > $(ECO2_HANDOFF_DIR)/bad/compare_chains.log 2>&1; then \
	  echo "handoff-fails-eco2: the changed chain order passed" >&2; exit 1; \
	fi
	@grep -q '^MISS chains: chain 9 line ' $(ECO2_HANDOFF_DIR)/bad/compare_chains.log || \
	  { cat $(ECO2_HANDOFF_DIR)/bad/compare_chains.log; \
	    echo "handoff-fails-eco2: the change in chain 9 was not reported" >&2; exit 1; }
	@echo "handoff-fails-eco2: the bad views and the changed chain order are refused"

# ----------------------------------------------------------------------------
# Picture of the spare clusters and their reach
# ----------------------------------------------------------------------------

.PHONY: eco2-image
eco2-image: eco2-final
	@flow/stage.sh --log $(ECO2_FLOW)/spares_image.log $(ECO2_FLOW)/spares_image.stamp runs/sre_eco2_spares.png -- \
	  $(ECO2_FLOW)/final.def flow/spares_image.py -- \
	  python3 flow/spares_image.py --def $(ECO2_FLOW)/final.def --out runs/sre_eco2_spares.png
	@tail -n 1 $(ECO2_FLOW)/spares_image.log

# ----------------------------------------------------------------------------
# Revision reads on the rehearsal's netlist
# ----------------------------------------------------------------------------

# The rehearsal's bench reads revision 3 from its routed netlist, and
# release 1.2's bench must fail on that netlist at its revision reads.
ECO2M_GATE_DIR  := $(ECO2M_DIR)/gate
ECO2M_GATE_RUNS := +test=resets +test=registers
.PHONY: eco2m-gate eco2m-gate-fails
eco2m-gate: eco2m eco2m-src
	@$(call gate_netlist_files,$(ECO2M_GATE_DIR)/revision_3,$(ECO2M_FLOW)/eco.v,$(ECO2M_BENCH_SOURCES))
	@failed=0; \
	for plusargs in $(ECO2M_GATE_RUNS); do \
	  log=$(ECO2M_GATE_DIR)/revision_3/$${plusargs#+test=}.log; \
	  if $(GATE_SIM) -f $(ECO2M_GATE_DIR)/revision_3/files.f --top sre_tb $$plusargs +period_ns=$(BENCH_PERIOD) \
	       < /dev/null > $$log 2>&1 && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log; then \
	    echo "eco2m-gate: $$plusargs passes on the rehearsal netlist"; \
	  else \
	    grep -m 5 'BENCH ERROR' $$log; echo "eco2m-gate: $$plusargs fails on the rehearsal netlist" >&2; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

eco2m-gate-fails: eco2m eco2-src
	@$(call gate_netlist_files,$(ECO2M_GATE_DIR)/bench_1_2,$(ECO2M_FLOW)/eco.v,$(ECO2_BENCH_SOURCES))
	@failed=0; \
	for plusargs in $(ECO2M_GATE_RUNS); do \
	  log=$(ECO2M_GATE_DIR)/bench_1_2/$${plusargs#+test=}.log; \
	  if $(GATE_SIM) -f $(ECO2M_GATE_DIR)/bench_1_2/files.f --top sre_tb $$plusargs +period_ns=$(BENCH_PERIOD) \
	       < /dev/null > $$log 2>&1 && grep -q '^BENCH PASS$$' $$log; then \
	    echo "eco2m-gate-fails: release 1.2's bench passed $$plusargs on the rehearsal netlist" >&2; failed=1; \
	  elif grep -q 'ID reads 53524503' $$log; then \
	    grep -m 3 'BENCH ERROR' $$log | sed "s/^/eco2m-gate-fails: $${plusargs#+}: /"; \
	  else \
	    tail -n 5 $$log; echo "eco2m-gate-fails: $$plusargs failed for another reason than revision 3" >&2; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off builds every release and the rehearsal
# ----------------------------------------------------------------------------

signoff-release-1-2: eco2-final eco2-synth eco2m-final eco2m-synth
