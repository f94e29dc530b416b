# ============================================================================
# eco1_bench.mk : release 1.1 bench runs on the patched copy
# ============================================================================

ECO_BENCH_DIR     := $(ECO_DIR)/tb
ECO_BENCH_LIST    := eco/eco1_bench_runs.txt
ECO_BENCH_BINARY  := $(ECO_BENCH_DIR)/verilator/Vsre_tb

# The patched copy keeps the file names of release 1.0
ECO_BENCH_RTL     := $(addprefix $(ECO_SRC)/rtl/,$(notdir $(BENCH_RTL)))
ECO_BENCH_MODELS  := $(addprefix $(ECO_SRC)/tb/models/,$(notdir $(BENCH_MODELS)))
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/tb/,$(notdir $(BENCH_SOURCES)))

ECO_VERILATOR     := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     -j $(BENCH_THREADS) --top-module sre_tb

.PHONY: eco-bench eco-bench-4state eco-bench-fails eco-bench-build

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

eco-bench-build: eco-src
	@mkdir -p $(ECO_BENCH_DIR)/verilator
	@flow/stage.sh --log $(ECO_BENCH_DIR)/verilator/build.log $(ECO_BENCH_DIR)/verilator.stamp $(ECO_BENCH_BINARY) -- \
	  $(ECO_SRC)/rtl $(ECO_SRC)/tb -- \
	  $(ECO_VERILATOR) -Mdir $(ECO_BENCH_DIR)/verilator $(ECO_BENCH_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_SOURCES)

# One run for each line of the run list, each in its own log. The target
# fails if any run's last verdict is not BENCH PASS, after all have run.
eco-bench: eco-bench-build
	@test -s $(ECO_BENCH_LIST) || { echo "eco-bench: $(ECO_BENCH_LIST) is missing or empty" >&2; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	    test -n "$$plusargs" || { echo "eco-bench: blank line in $(ECO_BENCH_LIST)" >&2; failed=1; continue; }; \
	    test=$${plusargs#+}; test=$${test// +/,}; \
	    log=$(ECO_BENCH_DIR)/verilator/$$test.log; start=$$EPOCHREALTIME; \
	    $(ECO_BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    printf '%-32s %-11s %5.1f s\n' $$test "$${verdict:-no verdict}" $$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
	done < $(ECO_BENCH_LIST); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Simulator, four states
# ----------------------------------------------------------------------------

eco-bench-4state: eco-src
	@test -n "$(SIM_FOUR_STATE)" || { echo "eco-bench-4state: SIM_FOUR_STATE is not set by tools/tools.mk" >&2; exit 1; }
	@test -s $(ECO_BENCH_LIST) || { echo "eco-bench-4state: $(ECO_BENCH_LIST) is missing or empty" >&2; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/4state
	@printf '%s\n' $(ECO_BENCH_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_SOURCES) > $(ECO_BENCH_DIR)/4state/files.f
	@failed=0; \
	while read -r plusargs; do \
	    test -n "$$plusargs" || { echo "eco-bench-4state: blank line in $(ECO_BENCH_LIST)" >&2; failed=1; continue; }; \
	    test=$${plusargs#+}; test=$${test// +/,}; \
	    log=$(ECO_BENCH_DIR)/4state/$$test.log; start=$$EPOCHREALTIME; \
	    $(SIM_FOUR_STATE) -f $(ECO_BENCH_DIR)/4state/files.f --top sre_tb --timescale 1ns/1ps \
	        $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    printf '%-32s %-11s %5.1f s\n' $$test "$${verdict:-no verdict}" $$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
	done < $(ECO_BENCH_LIST); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Runs started while enabled, without the ENABLE clear
# ----------------------------------------------------------------------------

ECO_NO_CLEAR      := tests/cases/eco1_no_clear/no_enable_clear.patch
ECO_NO_CLEAR_DIR  := $(ECO_BENCH_DIR)/no_clear
ECO_NO_CLEAR_RUNS := '+test=bist' '+test=resets' '+test=bist_tap_traffic'

# The patched copy with the ENABLE clear taken out again must fail each run
# on CTRL reading ENABLE 1 after a TAP start, and on ev_ready rising before
# ENABLE was written
eco-bench-fails: eco-src
	@rm -rf $(ECO_NO_CLEAR_DIR)
	@mkdir -p $(ECO_NO_CLEAR_DIR)
	@cp -r $(ECO_SRC)/rtl $(ECO_NO_CLEAR_DIR)
	@patch -s -p1 -d $(ECO_NO_CLEAR_DIR) < $(ECO_NO_CLEAR)
	$(ECO_VERILATOR) -Mdir $(ECO_NO_CLEAR_DIR)/verilator \
	    $(addprefix $(ECO_NO_CLEAR_DIR)/rtl/,$(notdir $(BENCH_RTL))) $(ECO_BENCH_MODELS) $(ECO_BENCH_SOURCES) \
	    > $(ECO_NO_CLEAR_DIR)/build.log 2>&1 || { tail -40 $(ECO_NO_CLEAR_DIR)/build.log; exit 1; }
	@failed=0; \
	for plusargs in $(ECO_NO_CLEAR_RUNS); do \
	    test=$${plusargs#+}; test=$${test// +/,}; \
	    log=$(ECO_NO_CLEAR_DIR)/$$test.log; \
	    $(ECO_NO_CLEAR_DIR)/verilator/Vsre_tb $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || true; \
	    if grep -q '^BENCH PASS$$' $$log; then \
	      echo "eco-bench-fails: $$test passed without the ENABLE clear" >&2; failed=1; \
	    fi; \
	    grep -q '^BENCH ERROR.*CTRL reads 00000001 after a run started with ENABLE = 1$$' $$log || \
	      { echo "eco-bench-fails: $$test reported no CTRL read with ENABLE 1 after the run" >&2; failed=1; }; \
	    grep -q '^BENCH ERROR.*ev_ready high [0-9]* cycles after a BIST start was accepted, before ENABLE was written 1$$' $$log || \
	      { echo "eco-bench-fails: $$test reported no ev_ready rise before ENABLE was written" >&2; failed=1; }; \
	    echo "$$test:"; \
	    grep '^BENCH ERROR' $$log | head -n 3 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0
	@echo "eco-bench-fails: the missing ENABLE clear is caught by bist, resets and bist_tap_traffic"
