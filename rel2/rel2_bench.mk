# ============================================================================
# rel2_bench.mk : release 2.0 bench, offset and gate-level runs
# ============================================================================

REL2_BENCH_DIR     := $(REL2_DIR)/tb
REL2_BENCH_BINARY  := $(REL2_BENCH_DIR)/verilator/Vsre_tb

# The core period of the design file, which sign-off's bench adds to every
# run. The runs here take it in place of release 1.0's BENCH_PERIOD.
REL2_BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design_rel2.json"))["clocks"][0]["period_ns"])')

# Sign-off's twelve runs (its ordering run with seed 2, which meets a
# session held in window entry 28), then the own runs of release 1.3, the
# two restarts within one round trip, the ordering run on the bench's own
# seed, and one with seed 1, which meets a session held in entry 56
REL2_BENCH_RUNS    := python3 -c 'import json; print("\n".join(json.load(open("design_rel2.json"))["bench"]["plusargs"]))'
REL2_OWN_RUNS      := $(ECO3_OWN_RUNS) +test=restart_twice +test=ordering '+test=ordering +seed=1'

# The runs of the link, reset and bridge repair follow
REL2_REPAIR_LIST    = grep -v '^\#' $(REL2_REPAIR_RUNS)

REL2_BENCH_RTL     := $(call design_files,design_rel2.json)
REL2_BENCH_MODELS  := $(addprefix $(REL2_SRC)/,$(BENCH_MODELS) $(ECO2_TIE_MODELS))
REL2_BENCH_SOURCES := $(addprefix $(REL2_SRC)/,$(BENCH_SOURCES))

.PHONY: rel2-bench-build rel2-bench rel2-bench-fails

# Runs that fail in this build with one known error, each with its cause
REL2_BENCH_MISSES  := rel2/rel2_bench_misses.txt

# Every run of this file is made at release 2.0's core period
rel2-bench rel2-bench-fails rel2-bench-window-fails rel2-window-gate-% rel2-bench-offsets rel2-bench-offsets-fails \
  rel2-bench-gate rel2-bench-gate-fails: BENCH_PERIOD = $(REL2_BENCH_PERIOD)

# ----------------------------------------------------------------------------
# Release 2.0 bench
# ----------------------------------------------------------------------------

# $(call rel2_runs,COMMAND,FOLDER,LIST,MISSES) runs COMMAND once for each
# line of LIST, as eco2_runs does. A run of MISSES must fail with its listed
# error and no other, and the target fails once such a run passes.
define rel2_runs
test -s $(3) || { echo "rel2: run list $(3) is missing or empty" >&2; exit 1; }; \
failed=0; \
while read -r plusargs; do \
  test -n "$$plusargs" || { echo "rel2: blank line in $(3)" >&2; failed=1; continue; }; \
  test=$${plusargs#+}; test=$${test// +/,}; \
  log=$(2)/$$test.log; start=$$EPOCHREALTIME; \
  $(1) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
  miss=$$(awk -v run="$$test" '$$1 == run { $$1 = ""; sub(/^ +/, ""); print }' $(4)); \
  if grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log; then \
    [ -z "$$miss" ] || { verdict="BENCH PASS, listed as a miss"; failed=1; }; \
  elif [ -n "$$miss" ] && [ "$$verdict" = "BENCH FAIL" ] && \
       [ $$(grep -c '^BENCH ERROR' $$log) -eq $$(grep '^BENCH ERROR' $$log | grep -cF "$$miss") ]; then \
    verdict="BENCH FAIL, listed miss"; \
  else \
    failed=1; \
  fi; \
  printf '%-32s %-24s %6.1f s\n' $$test "$${verdict:-no verdict}" $$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
done < $(3); \
test $$failed -eq 0
endef

rel2-bench-build: rel2-src
	@mkdir -p $(REL2_BENCH_DIR)/verilator
	@flow/stage.sh --log $(REL2_BENCH_DIR)/verilator/build.log $(REL2_BENCH_DIR)/verilator.stamp $(REL2_BENCH_BINARY) -- \
	  $(REL2_SRC)/rtl $(REL2_SRC)/tb -- \
	  $(ECO_VERILATOR) -Mdir $(REL2_BENCH_DIR)/verilator $(REL2_BENCH_RTL) $(REL2_BENCH_MODELS) $(REL2_BENCH_SOURCES)

rel2-bench: rel2-bench-build
	@{ $(REL2_BENCH_RUNS) && printf '%s\n' $(REL2_OWN_RUNS) && $(REL2_REPAIR_LIST); } > $(REL2_BENCH_DIR)/verilator/runs.txt
	@$(call rel2_runs,$(REL2_BENCH_BINARY),$(REL2_BENCH_DIR)/verilator,$(REL2_BENCH_DIR)/verilator/runs.txt,$(REL2_BENCH_MISSES))
	@grep -h '^bench: random core resets' $(REL2_BENCH_DIR)/verilator/test=resets.log
	@grep -h '^FIGURE' $(REL2_BENCH_DIR)/verilator/test=workload.log

# ----------------------------------------------------------------------------
# Release 1.3's revision must be refused
# ----------------------------------------------------------------------------

# $(call rel2_revision_fails,COMMAND,FOLDER,WHAT) makes the revision reads
# with COMMAND on WHAT, which reads revision 3. Every run must fail and
# report the ID, and the resets run the IDCODE.
define rel2_revision_fails
failed=0; \
for plusargs in $(ECO2_REVISION_RUNS); do \
  test=$${plusargs#+}; log=$(2)/$$test.log; \
  $(1) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
  if grep -q '^BENCH PASS$$' $$log; then echo "rel2: $$test passed on $(3)" >&2; failed=1; fi; \
  grep -q '^BENCH ERROR ahb: ID.* reads 53524503, expected 53524508' $$log || \
    { echo "rel2: $$test on $(3) reported no ID of 53524503" >&2; failed=1; }; \
  if [ $$test = test=resets ] && ! grep -q '^BENCH ERROR.* reads 3c5e0001' $$log; then \
    echo "rel2: $$test on $(3) reported no IDCODE of 3c5e0001" >&2; failed=1; \
  fi; \
  echo "$$test on $(3):"; grep '^BENCH ERROR' $$log | head -n 3 | sed 's/^/    /'; \
done; \
test $$failed -eq 0
endef

REL2_FAILS_DIR := $(REL2_BENCH_DIR)/release_1_3
rel2-bench-fails: eco3-src rel2-src
	@$(call eco2_verilate,$(REL2_FAILS_DIR),$(ECO3_BENCH_RTL) $(REL2_BENCH_MODELS) $(REL2_BENCH_SOURCES))
	@$(call rel2_revision_fails,$(REL2_FAILS_DIR)/verilator/Vsre_tb,$(REL2_FAILS_DIR),release 1.3)
	@echo "rel2-bench-fails: revision 3 is refused"

# ----------------------------------------------------------------------------
# Window entries whose clock gate stays open
# ----------------------------------------------------------------------------

# Two mutants of sign-off's draw hold open the clock gate of one entry of
# the ordering window (28 and 56), so that a live entry takes the session
# of every later push and its record is no longer held. The ordering run
# with each seed (sign-off's seed 2 for entry 28, the own seed 1 for
# entry 56) must report the record released while its event is live.
REL2_WINDOW_CASES   := 28:2 56:1
REL2_WINDOW_MESSAGE := flow: record for session [0-9a-f]* offered while a matching event is live

.PHONY: rel2-bench-window-fails
rel2-bench-window-fails: $(addprefix rel2-window-gate-,$(basename $(subst :,.,$(REL2_WINDOW_CASES))))
	@echo "rel2-bench-window-fails: the sessions held in entries 28 and 56 are released by their mutants, as required"

rel2-window-gate-%: rel2-src
	@folder=$(REL2_BENCH_DIR)/window_gate_$*; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(REL2_SRC)/rtl $$folder && \
	patch -s -p1 -d $$folder < tests/cases/rel2_window_gate_open/entry_$*.patch
	@$(call eco2_verilate,$(REL2_BENCH_DIR)/window_gate_$*,$(addprefix $(REL2_BENCH_DIR)/window_gate_$*/rtl/,$(notdir $(REL2_BENCH_RTL))) \
	  $(REL2_BENCH_MODELS) $(REL2_BENCH_SOURCES))
	@seed=$(lastword $(subst :, ,$(filter $*:%,$(REL2_WINDOW_CASES)))); folder=$(REL2_BENCH_DIR)/window_gate_$*; \
	log=$$folder/test=ordering,seed=$$seed.log; \
	$$folder/verilator/Vsre_tb +test=ordering +seed=$$seed +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	if grep -q '^BENCH PASS$$' $$log; then echo "rel2-window-gate-$*: the ordering run passed with entry $* open" >&2; exit 1; fi; \
	grep -q '^BENCH ERROR cycle [0-9]* $(REL2_WINDOW_MESSAGE)$$' $$log || \
	  { echo "rel2-window-gate-$*: the ordering run did not report the released record" >&2; exit 1; }; \
	echo "test=ordering,seed=$$seed with entry $* open:"; grep '^BENCH ERROR' $$log | head -n 3 | sed 's/^/    /'

# ----------------------------------------------------------------------------
# Runs at other hclk offsets
# ----------------------------------------------------------------------------

# At exactly 2:1 every hclk edge of the bench keeps one phase against clk.
# A generated copy of the bench takes the hclk start from +hclk_offset_ps,
# counted from the clk start, and measures the phase that the run sees.
REL2_OFFSET_DIR     := $(REL2_BENCH_DIR)/offsets
REL2_OFFSET_BENCH   := $(REL2_OFFSET_DIR)/sre_tb.sv
REL2_OFFSET_BINARY  := $(REL2_OFFSET_DIR)/verilator/Vsre_tb
REL2_OFFSET_SOURCES := $(filter-out %/sre_tb.sv,$(REL2_BENCH_SOURCES)) rel2/rel2_bench_phase.sv $(REL2_OFFSET_BENCH)
REL2_OFFSET_COPY    := python3 rel2/rel2_bench_offset.py copy --clk-start-ps 213 --hclk-start-ps 771
REL2_OFFSET_TABLE    = python3 rel2/rel2_bench_offset.py table --period-ns $(BENCH_PERIOD)

# Offsets of the hclk rise after the clk rise in ps: coincident, 1 ps
# either side, and spread over the period; 558 is the bench's own
REL2_OFFSETS_PS     := 0 1 125 250 500 558 750 999
REL2_OFFSET_TESTS   := workload registers resets restart bist sequences

.PHONY: rel2-bench-offsets-build rel2-bench-offsets rel2-bench-offsets-fails

rel2-bench-offsets-build: rel2-src
	@mkdir -p $(REL2_OFFSET_DIR)
	@flow/stage.sh --log $(REL2_OFFSET_DIR)/copy.log $(REL2_OFFSET_DIR)/copy.stamp $(REL2_OFFSET_BENCH) -- \
	  $(REL2_SRC)/tb/sre_tb.sv rel2/rel2_bench_offset.py -- \
	  $(REL2_OFFSET_COPY) --bench $(REL2_SRC)/tb/sre_tb.sv --out $(REL2_OFFSET_BENCH)
	@flow/stage.sh --log $(REL2_OFFSET_DIR)/build.log $(REL2_OFFSET_DIR)/verilator.stamp $(REL2_OFFSET_BINARY) -- \
	  $(REL2_SRC)/rtl $(REL2_SRC)/tb $(REL2_OFFSET_BENCH) rel2/rel2_bench_phase.sv -- \
	  $(ECO_VERILATOR) -Mdir $(REL2_OFFSET_DIR)/verilator $(REL2_BENCH_RTL) $(REL2_BENCH_MODELS) $(REL2_OFFSET_SOURCES)

# $(call rel2_offset_runs,FOLDER,OFFSETS,TESTS,PLUSARGS) runs every test at
# every offset, THREADS at a time, each into FOLDER/offset_N/test=T.log
define rel2_offset_runs
rm -rf $(1) && \
for offset in $(2); do \
  mkdir -p $(1)/offset_$$offset && for test in $(3); do echo "$$offset $$test"; done; \
done | \
xargs -P $(THREADS) -L 1 sh -c '$(REL2_OFFSET_BINARY) +test=$$1 $(4) +period_ns=$(BENCH_PERIOD) \
  < /dev/null > $(1)/offset_$$0/test=$$1.log 2>&1' || true
endef

# A run passes with BENCH PASS at the core period and the hclk phase that
# its offset gives at every measured edge. A run of the list of misses must
# fail on its verdict alone, and the target fails once such a run passes.
REL2_OFFSET_MISSES := rel2/rel2_bench_offset_misses.txt
rel2-bench-offsets: rel2-bench-offsets-build
	@$(call rel2_offset_runs,$(REL2_OFFSET_DIR)/runs,$(REL2_OFFSETS_PS),$(REL2_OFFSET_TESTS),+hclk_offset_ps=$$0)
	@$(REL2_OFFSET_TABLE) --folder $(REL2_OFFSET_DIR)/runs --offsets $(REL2_OFFSETS_PS) --tests $(REL2_OFFSET_TESTS) \
	  --misses $(REL2_OFFSET_MISSES) --out $(REL2_OFFSET_DIR)/table.txt

# A bench whose hclk start has moved must get no copy, and a run whose
# offset never reached the clock must fail on its measured phase
REL2_OFFSET_MOVED := tests/cases/rel2_offset_moved/hclk_start.sed
rel2-bench-offsets-fails: rel2-bench-offsets-build
	@mkdir -p $(REL2_OFFSET_DIR)/moved
	@sed -f $(REL2_OFFSET_MOVED) $(REL2_SRC)/tb/sre_tb.sv > $(REL2_OFFSET_DIR)/moved/sre_tb.sv
	@! cmp -s $(REL2_SRC)/tb/sre_tb.sv $(REL2_OFFSET_DIR)/moved/sre_tb.sv || \
	  { echo "rel2-bench-offsets-fails: $(REL2_OFFSET_MOVED) changed nothing" >&2; exit 1; }
	@rm -f $(REL2_OFFSET_DIR)/moved/copy.sv
	@if $(REL2_OFFSET_COPY) --bench $(REL2_OFFSET_DIR)/moved/sre_tb.sv --out $(REL2_OFFSET_DIR)/moved/copy.sv \
	    > $(REL2_OFFSET_DIR)/moved/copy.log 2>&1 || test -e $(REL2_OFFSET_DIR)/moved/copy.sv; then \
	  echo "rel2-bench-offsets-fails: a copy was made of a bench whose hclk start moved" >&2; exit 1; \
	fi
	@grep -q 'clk starts at 213 ps and hclk at 770 ps, expected 213 and 771' $(REL2_OFFSET_DIR)/moved/copy.log || \
	  { cat $(REL2_OFFSET_DIR)/moved/copy.log; echo "rel2-bench-offsets-fails: the moved start was not reported" >&2; exit 1; }
	@sed 's/^/rel2-bench-offsets-fails: /' $(REL2_OFFSET_DIR)/moved/copy.log
	@$(call rel2_offset_runs,$(REL2_OFFSET_DIR)/unmoved,250,registers,)
	@if $(REL2_OFFSET_TABLE) --folder $(REL2_OFFSET_DIR)/unmoved --offsets 250 --tests registers \
	    > $(REL2_OFFSET_DIR)/unmoved/table.txt 2>&1; then \
	  echo "rel2-bench-offsets-fails: a run without its offset passed as offset 250" >&2; exit 1; \
	fi
	@grep -q 'phase 558 to 558 ps, expected 250' $(REL2_OFFSET_DIR)/unmoved/table.txt || \
	  { cat $(REL2_OFFSET_DIR)/unmoved/table.txt; \
	    echo "rel2-bench-offsets-fails: the unmoved hclk was not reported" >&2; exit 1; }
	@sed -n 2p $(REL2_OFFSET_DIR)/unmoved/table.txt | sed 's/^/rel2-bench-offsets-fails: /'
	@echo "rel2-bench-offsets-fails: the moved start and the unmoved hclk are refused"

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

# Every run of rel2-bench on the routed netlist, in the four-state
# simulator without timing
REL2_GATE_DIR           := $(REL2_BENCH_DIR)/gate
REL2_GATE_NETLIST       ?= $(REL2_FLOW)/eco.v
REL2_GATE_FAILS_NETLIST ?= $(ECO3_FLOW)/eco.v

.PHONY: rel2-bench-gate rel2-bench-gate-fails

rel2-bench-gate: rel2-src
	@$(call gate_netlist_files,$(REL2_GATE_DIR)/bench,$(REL2_GATE_NETLIST),$(REL2_BENCH_SOURCES))
	@{ $(REL2_BENCH_RUNS) && printf '%s\n' $(REL2_OWN_RUNS) && $(REL2_REPAIR_LIST); } > $(REL2_GATE_DIR)/bench/runs.txt
	@echo "rel2-bench-gate: $(REL2_GATE_NETLIST)"
	@status=0; \
	{ $(call rel2_runs,$(GATE_SIM) -f $(REL2_GATE_DIR)/bench/files.f --top sre_tb,$(REL2_GATE_DIR)/bench,$(REL2_GATE_DIR)/bench/runs.txt,/dev/null); } || status=1; \
	grep -h '^bench: \(random core resets\|bridge_reset\|TAP alone\)' $(addprefix $(REL2_GATE_DIR)/bench/, \
	  test=resets.log test=bridge_reset.log test=bist_tap_only.log) | sed 's/^/    /'; \
	exit $$status

# Release 1.3's routed netlist reads revision 3, which release 2.0's bench
# must refuse
rel2-bench-gate-fails: rel2-src
	@$(call gate_netlist_files,$(REL2_GATE_DIR)/release_1_3,$(REL2_GATE_FAILS_NETLIST),$(REL2_BENCH_SOURCES))
	@$(call rel2_revision_fails,$(GATE_SIM) -f $(REL2_GATE_DIR)/release_1_3/files.f --top sre_tb,$(REL2_GATE_DIR)/release_1_3,$(REL2_GATE_FAILS_NETLIST))
	@echo "rel2-bench-gate-fails: revision 3 is refused on $(REL2_GATE_FAILS_NETLIST)"

# ----------------------------------------------------------------------------
# Sign-off checks of the sources
# ----------------------------------------------------------------------------

.PHONY: signoff-ci-rel2
signoff-ci-rel2: rel2-src
	signoff run $(REL2_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_rel2
