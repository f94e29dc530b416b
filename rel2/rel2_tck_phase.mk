# ============================================================================
# rel2_tck_phase.mk : release 2.0 bench runs at other tck phases
# ============================================================================

# At 1.000 ns tck (20 ns) is an exact multiple of the clk period, so every
# tck edge of a run keeps one phase against clk. A generated copy of the
# bench takes the tck start from +tck_phase_ps, counted from the clk rise
# before the bench's own start (3.213 ns), and measures the phase of every
# tck rise of the run, including those after tck_run was cleared.
REL2_TCK_PHASE_DIR     := $(REL2_BENCH_DIR)/tck_phases
REL2_TCK_PHASE_BENCH   := $(REL2_TCK_PHASE_DIR)/sre_tb.sv
REL2_TCK_PHASE_BINARY  := $(REL2_TCK_PHASE_DIR)/verilator/Vsre_tb
REL2_TCK_PHASE_SOURCES := $(filter-out %/sre_tb.sv,$(REL2_BENCH_SOURCES)) rel2/rel2_tck_phase.sv $(REL2_TCK_PHASE_BENCH)
REL2_TCK_GUARD_PS      := 150
REL2_TCK_PHASE_COPY     = python3 rel2/rel2_tck_phase.py copy --clk-start-ps 213 --tck-start-ps 3463 \
                          --period-ns $(REL2_BENCH_PERIOD) --guard-ps $(REL2_TCK_GUARD_PS)
REL2_TCK_PHASE_TABLE    = python3 rel2/rel2_tck_phase.py table --period-ns $(BENCH_PERIOD) \
                          --guard-ps $(REL2_TCK_GUARD_PS)

# Phases of the tck rise after the clk rise in ps. The bench leaves out a
# TAP request closer than the guard to a clk edge, so 150 and 850 are the
# outermost phases measured and 149 and 851 the innermost left out. 250 is
# the bench's own phase and 124 release 1.3's.
REL2_TCK_PHASES_PS     := 150 250 375 500 625 750 850
REL2_TCK_BAND_PS       := 0 1 124 149 851 925 999
REL2_TCK_PHASE_TESTS   := bist bist_same_cycle bist_tap_only bist_tap_traffic
REL2_TCK_PHASE_MISSES  := rel2/rel2_tck_phase_misses.txt

.PHONY: rel2-bench-tck-phases-copy rel2-bench-tck-phases-build rel2-bench-tck-phases rel2-bench-tck-phases-fails rel2-bench-gate-tck-phases

rel2-bench-tck-phases rel2-bench-tck-phases-fails rel2-bench-gate-tck-phases: BENCH_PERIOD = $(REL2_BENCH_PERIOD)

# ----------------------------------------------------------------------------
# Bench copy
# ----------------------------------------------------------------------------

rel2-bench-tck-phases-copy: rel2-src
	@mkdir -p $(REL2_TCK_PHASE_DIR)
	@flow/stage.sh --log $(REL2_TCK_PHASE_DIR)/copy.log $(REL2_TCK_PHASE_DIR)/copy.stamp $(REL2_TCK_PHASE_BENCH) -- \
	  $(REL2_SRC)/tb/sre_tb.sv rel2/rel2_tck_phase.py -- \
	  $(REL2_TCK_PHASE_COPY) --bench $(REL2_SRC)/tb/sre_tb.sv --out $(REL2_TCK_PHASE_BENCH)

rel2-bench-tck-phases-build: rel2-bench-tck-phases-copy
	@flow/stage.sh --log $(REL2_TCK_PHASE_DIR)/build.log $(REL2_TCK_PHASE_DIR)/verilator.stamp $(REL2_TCK_PHASE_BINARY) -- \
	  $(REL2_SRC)/rtl $(REL2_SRC)/tb $(REL2_TCK_PHASE_BENCH) rel2/rel2_tck_phase.sv -- \
	  $(ECO_VERILATOR) -Mdir $(REL2_TCK_PHASE_DIR)/verilator $(REL2_BENCH_RTL) $(REL2_BENCH_MODELS) \
	  $(REL2_TCK_PHASE_SOURCES)

# $(call rel2_tck_phase_runs,FOLDER,PHASES,TESTS,COMMAND,PLUSARGS) runs
# every test at every phase, THREADS at a time, each into
# FOLDER/phase_N/test=T.log with its wall time on the last line
define rel2_tck_phase_runs
rm -rf $(1) && \
for phase in $(2); do \
  mkdir -p $(1)/phase_$$phase && for test in $(3); do echo "$$phase $$test"; done; \
done | \
xargs -P $(THREADS) -L 1 bash -c 'log=$(1)/phase_$$0/test=$$1.log; start=$$EPOCHREALTIME; \
  $(4) +test=$$1 $(5) +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
  awk -v start=$$start -v end=$$EPOCHREALTIME "BEGIN { printf \"run: %.1f s\n\", end - start }" >> $$log' || true
endef

# ----------------------------------------------------------------------------
# RTL runs
# ----------------------------------------------------------------------------

# A run passes with BENCH PASS at the core period and the stated phase at
# every judged tck rise. A listed miss must fail with exactly the errors
# listed for it, and the target fails once such a run passes.
rel2-bench-tck-phases: rel2-bench-tck-phases-build
	@$(call rel2_tck_phase_runs,$(REL2_TCK_PHASE_DIR)/runs,$(REL2_TCK_PHASES_PS) $(REL2_TCK_BAND_PS), \
	  $(REL2_TCK_PHASE_TESTS),$(REL2_TCK_PHASE_BINARY),+tck_phase_ps=$$0)
	@$(REL2_TCK_PHASE_TABLE) --folder $(REL2_TCK_PHASE_DIR)/runs \
	  --phases $(REL2_TCK_PHASES_PS) $(REL2_TCK_BAND_PS) --tests $(REL2_TCK_PHASE_TESTS) \
	  --misses $(REL2_TCK_PHASE_MISSES) --out $(REL2_TCK_PHASE_DIR)/table.txt

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# $(call rel2_tck_copy_refused,NAME,SED,MESSAGE) edits the bench with SED
# and requires the copy script to refuse it with MESSAGE
define rel2_tck_copy_refused
folder=$(REL2_TCK_PHASE_DIR)/$(1); \
mkdir -p $$folder && rm -f $$folder/copy.sv && \
sed -f $(2) $(REL2_SRC)/tb/sre_tb.sv > $$folder/sre_tb.sv; \
! cmp -s $(REL2_SRC)/tb/sre_tb.sv $$folder/sre_tb.sv || \
  { echo "rel2-bench-tck-phases-fails: $(2) changed nothing" >&2; exit 1; }; \
if $(REL2_TCK_PHASE_COPY) --bench $$folder/sre_tb.sv --out $$folder/copy.sv > $$folder/copy.log 2>&1 || \
   test -e $$folder/copy.sv; then \
  echo "rel2-bench-tck-phases-fails: a copy was made of the bench edited by $(2)" >&2; exit 1; \
fi; \
grep -qF '$(3)' $$folder/copy.log || \
  { cat $$folder/copy.log; echo "rel2-bench-tck-phases-fails: $(2) was not reported" >&2; exit 1; }; \
sed 's/^/rel2-bench-tck-phases-fails: /' $$folder/copy.log
endef

# A bench whose tck start or TAP edge guard has changed must get no copy.
# A run made without its phase plusarg starts tck at the bench's own
# 250 ps and must fail as 500 ps. A passing run listed as a miss must fail,
# and so must a miss that gives an error not listed.
REL2_TCK_MOVED        := tests/cases/rel2_tck_phase/tck_start.sed
REL2_TCK_MOVED_ERROR  := clk starts at 213 ps and tck at 3462 ps, expected 213 and 3463
REL2_TCK_GUARD_MOVED  := tests/cases/rel2_tck_phase/edge_guard.sed
REL2_TCK_GUARD_ERROR  := TAP edge guard 100 ps, expected 150
REL2_TCK_PASSING_MISS := tests/cases/rel2_tck_phase/passing_miss.txt
REL2_TCK_UNLISTED     := tests/cases/rel2_tck_phase/unlisted_error.txt
rel2-bench-tck-phases-fails: rel2-bench-tck-phases-build
	@$(call rel2_tck_copy_refused,moved,$(REL2_TCK_MOVED),$(REL2_TCK_MOVED_ERROR))
	@$(call rel2_tck_copy_refused,guard,$(REL2_TCK_GUARD_MOVED),$(REL2_TCK_GUARD_ERROR))
	@$(call rel2_tck_phase_runs,$(REL2_TCK_PHASE_DIR)/unmoved,500,bist_tap_only,$(REL2_TCK_PHASE_BINARY),)
	@if $(REL2_TCK_PHASE_TABLE) --folder $(REL2_TCK_PHASE_DIR)/unmoved --phases 500 --tests bist_tap_only \
	    > $(REL2_TCK_PHASE_DIR)/unmoved/table.txt 2>&1; then \
	  echo "rel2-bench-tck-phases-fails: a run without its phase passed as 500 ps" >&2; exit 1; \
	fi
	@grep -q 'phase 250 to 250 ps, expected 500' $(REL2_TCK_PHASE_DIR)/unmoved/table.txt || \
	  { cat $(REL2_TCK_PHASE_DIR)/unmoved/table.txt; \
	    echo "rel2-bench-tck-phases-fails: the unmoved tck was not reported" >&2; exit 1; }
	@sed -n 2p $(REL2_TCK_PHASE_DIR)/unmoved/table.txt | sed 's/^/rel2-bench-tck-phases-fails: /'
	@$(call rel2_tck_phase_runs,$(REL2_TCK_PHASE_DIR)/listed,0 250,bist_same_cycle bist_tap_only,$(REL2_TCK_PHASE_BINARY), \
	  +tck_phase_ps=$$0)
	@if $(REL2_TCK_PHASE_TABLE) --folder $(REL2_TCK_PHASE_DIR)/listed --phases 250 --tests bist_tap_only \
	    --misses $(REL2_TCK_PASSING_MISS) > $(REL2_TCK_PHASE_DIR)/listed/passing.txt 2>&1; then \
	  echo "rel2-bench-tck-phases-fails: a listed miss that passed was accepted" >&2; exit 1; \
	fi
	@grep -q 'listed as a miss, but passed' $(REL2_TCK_PHASE_DIR)/listed/passing.txt || \
	  { cat $(REL2_TCK_PHASE_DIR)/listed/passing.txt; \
	    echo "rel2-bench-tck-phases-fails: the passing miss was not reported" >&2; exit 1; }
	@sed -n 2p $(REL2_TCK_PHASE_DIR)/listed/passing.txt | sed 's/^/rel2-bench-tck-phases-fails: /'
	@if $(REL2_TCK_PHASE_TABLE) --folder $(REL2_TCK_PHASE_DIR)/listed --phases 0 --tests bist_same_cycle \
	    --misses $(REL2_TCK_UNLISTED) > $(REL2_TCK_PHASE_DIR)/listed/unlisted.txt 2>&1; then \
	  echo "rel2-bench-tck-phases-fails: a miss with an unlisted error was accepted" >&2; exit 1; \
	fi
	@grep -q 'verdict FAIL: BENCH ERROR .*TAP request cannot reach clk edge' $(REL2_TCK_PHASE_DIR)/listed/unlisted.txt || \
	  { cat $(REL2_TCK_PHASE_DIR)/listed/unlisted.txt; \
	    echo "rel2-bench-tck-phases-fails: the unlisted error was not reported" >&2; exit 1; }
	@sed -n 2p $(REL2_TCK_PHASE_DIR)/listed/unlisted.txt | sed 's/^/rel2-bench-tck-phases-fails: /'
	@echo "rel2-bench-tck-phases-fails: the moved start and guard, the unmoved tck and both wrong misses are refused"

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

# Every run of the RTL table on the routed netlist, in the four-state
# simulator without timing, with the same phases and misses. Without cell
# delays a request near a clk edge is taken as on the RTL, so these runs
# check function at each phase and not the synchronizer's window.
REL2_GATE_TCK_DIR := $(REL2_TCK_PHASE_DIR)/gate
rel2-bench-gate-tck-phases: rel2-bench-tck-phases-copy
	@$(call gate_netlist_files,$(REL2_GATE_TCK_DIR),$(REL2_GATE_NETLIST),$(REL2_TCK_PHASE_SOURCES))
	@echo "rel2-bench-gate-tck-phases: $(REL2_GATE_NETLIST)"
	@$(call rel2_tck_phase_runs,$(REL2_GATE_TCK_DIR)/runs,$(REL2_TCK_PHASES_PS) $(REL2_TCK_BAND_PS), \
	  $(REL2_TCK_PHASE_TESTS),$(GATE_SIM) -f $(REL2_GATE_TCK_DIR)/files.f --top sre_tb,+tck_phase_ps=$$0)
	@$(REL2_TCK_PHASE_TABLE) --folder $(REL2_GATE_TCK_DIR)/runs \
	  --phases $(REL2_TCK_PHASES_PS) $(REL2_TCK_BAND_PS) --tests $(REL2_TCK_PHASE_TESTS) \
	  --misses $(REL2_TCK_PHASE_MISSES) --out $(REL2_GATE_TCK_DIR)/table.txt
