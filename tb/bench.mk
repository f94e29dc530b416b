# ============================================================================
# bench.mk : testbench runs in Verilator and in the simulator
# ============================================================================

BENCH_DIR     := $(BUILD)/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  := 1.111
# One run for each plusargs entry of design.json, named by its plusargs
BENCH_RUNS    := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Packages come before the files that import them
BENCH_MODELS  := tb/models/fakeram_256x128.v \
                 tb/models/fakeram7_256x32.v \
                 tb/models/fakeregfile_128x64.v \
                 tb/models/ICGx1_ASAP7_75t_L.v
BENCH_SOURCES := tb/sre_tb_pkg.sv \
                 tb/sre_ref_model.sv \
                 tb/sre_peer.sv \
                 tb/sre_flow_model.sv \
                 tb/sre_ahb_master.sv \
                 tb/sre_tap_master.sv \
                 tb/sre_tb.sv
BENCH_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

BENCH_BINARY  := $(BENCH_DIR)/verilator/Vsre_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(BENCH_THREADS) --top-module sre_tb -Mdir $(BENCH_DIR)/verilator \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Every run is kept in its own log; the target fails if any run's last line
# is not BENCH PASS, after all runs have been made.
.PHONY: bench
bench: $(BENCH_BINARY)
	@failed=0; \
	while read -r plusargs; do \
	    test=$${plusargs#+}; test=$${test// +/,}; \
	    log=$(BENCH_DIR)/verilator/$$test.log; \
	    $(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    printf '%-32s %s\n' $$test "$${verdict:-no verdict}"; \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
	done < <($(BENCH_RUNS)); \
	grep -h '^FIGURE' $(BENCH_DIR)/verilator/test=workload.log || true; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Simulator, four states
# ----------------------------------------------------------------------------

.PHONY: bench-4state
bench-4state:
	@test -n "$(SIM_FOUR_STATE)" || { echo "bench-4state: SIM_FOUR_STATE is not set by tools/tools.mk" >&2; exit 1; }
	@mkdir -p $(BENCH_DIR)/4state
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/4state/files.f
	@failed=0; \
	while read -r plusargs; do \
	    test=$${plusargs#+}; test=$${test// +/,}; \
	    log=$(BENCH_DIR)/4state/$$test.log; \
	    $(SIM_FOUR_STATE) -f $(BENCH_DIR)/4state/files.f --top sre_tb --timescale 1ns/1ps \
	        $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    printf '%-32s %s\n' $$test "$${verdict:-no verdict}"; \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
	done < <($(BENCH_RUNS)); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Long sequence run against a faulty retransmit timer
# ----------------------------------------------------------------------------

SEQUENCES_BAD     := tests/cases/sequences_bad/progress_bit14.patch
SEQUENCES_BAD_DIR := $(BENCH_DIR)/sequences_bad

# An RTL copy whose progress timer drops bit 14 of the oldest sequence must
# fail the sequences run on its idle check
.PHONY: bench-sequences-fails
bench-sequences-fails:
	@rm -rf $(SEQUENCES_BAD_DIR)
	@mkdir -p $(SEQUENCES_BAD_DIR)
	@cp --parents $(BENCH_RTL) $(SEQUENCES_BAD_DIR)
	@patch -s -p1 -d $(SEQUENCES_BAD_DIR) < $(SEQUENCES_BAD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(BENCH_THREADS) --top-module sre_tb -Mdir $(SEQUENCES_BAD_DIR)/verilator \
	    $(addprefix $(SEQUENCES_BAD_DIR)/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_SOURCES) \
	    > $(SEQUENCES_BAD_DIR)/build.log 2>&1 || { tail -40 $(SEQUENCES_BAD_DIR)/build.log; exit 1; }
	@$(SEQUENCES_BAD_DIR)/verilator/Vsre_tb +test=sequences +period_ns=$(BENCH_PERIOD) < /dev/null \
	    > $(SEQUENCES_BAD_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS$$' $(SEQUENCES_BAD_DIR)/run.log; then \
	  echo "bench-sequences-fails: the faulty timer passed" >&2; exit 1; \
	fi
	@grep -q '^BENCH ERROR.*window empty at sequence 40' $(SEQUENCES_BAD_DIR)/run.log || \
	  { echo "bench-sequences-fails: no replay reported with the window empty" >&2; exit 1; }
	@grep '^BENCH ERROR' $(SEQUENCES_BAD_DIR)/run.log | head -n 3 | sed 's/^/    /'
	@echo "bench-sequences-fails: the faulty timer is caught"

# ----------------------------------------------------------------------------
# Two restarts within one round trip, without the quiet time
# ----------------------------------------------------------------------------

RESTART_TWICE_BAD     := tests/cases/restart_twice_bad/no_quiet_time.patch
RESTART_TWICE_BAD_DIR := $(BENCH_DIR)/restart_twice_bad

# An RTL copy whose receiver has no quiet time after reset must take the
# stale answer and fail the restart_twice run
.PHONY: bench-restart-twice-fails
bench-restart-twice-fails:
	@rm -rf $(RESTART_TWICE_BAD_DIR)
	@mkdir -p $(RESTART_TWICE_BAD_DIR)
	@cp --parents $(BENCH_RTL) $(RESTART_TWICE_BAD_DIR)
	@patch -s -p1 -d $(RESTART_TWICE_BAD_DIR) < $(RESTART_TWICE_BAD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(BENCH_THREADS) --top-module sre_tb -Mdir $(RESTART_TWICE_BAD_DIR)/verilator \
	    $(addprefix $(RESTART_TWICE_BAD_DIR)/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_SOURCES) \
	    > $(RESTART_TWICE_BAD_DIR)/build.log 2>&1 || { tail -40 $(RESTART_TWICE_BAD_DIR)/build.log; exit 1; }
	@$(RESTART_TWICE_BAD_DIR)/verilator/Vsre_tb +test=restart_twice +period_ns=$(BENCH_PERIOD) < /dev/null \
	    > $(RESTART_TWICE_BAD_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS$$' $(RESTART_TWICE_BAD_DIR)/run.log; then \
	  echo "bench-restart-twice-fails: the receiver without a quiet time passed" >&2; exit 1; \
	fi
	@grep -q '^BENCH ERROR.*restart twice: 240001 applied [0-9]* times' $(RESTART_TWICE_BAD_DIR)/run.log || \
	  { echo "bench-restart-twice-fails: no stale record reported after the second restart" >&2; exit 1; }
	@grep '^BENCH ERROR' $(RESTART_TWICE_BAD_DIR)/run.log | head -n 3 | sed 's/^/    /'
	@echo "bench-restart-twice-fails: the stale answer is caught"
