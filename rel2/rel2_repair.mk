# ============================================================================
# rel2_repair.mk : runs of release 2.0's link, reset and bridge repair
# ============================================================================

# Release 2.0's RTL before the repair (commit 3d9e6cb, signed off at
# 4377a93) with the repaired release's bench, for the runs that must fail
REL2_UNREPAIRED_DIR     := $(REL2_DIR)/unrepaired
REL2_UNREPAIRED_SRC     := $(REL2_UNREPAIRED_DIR)/src
REL2_UNREPAIRED_PATCHES := $(ECO3_PATCHES) rel2/rel2_rtl.patch rel2/rel2_tb.patch rel2/rel2_repair_tb.patch
REL2_UNREPAIRED_BINARY  := $(REL2_UNREPAIRED_DIR)/verilator/Vsre_tb

# The repair's own runs, one a line, and the error that each gives before
# the repair
REL2_REPAIR_RUNS   := rel2/rel2_repair_runs.txt
REL2_REPAIR_MISSES := rel2/rel2_repair_misses.txt

.PHONY: rel2-unrepaired-src rel2-repair-bench rel2-repair-fails

rel2-unrepaired-src:
	@flow/stage.sh --log $(REL2_UNREPAIRED_DIR)/src.log $(REL2_UNREPAIRED_DIR)/src.stamp $(REL2_UNREPAIRED_SRC)/rtl \
	  $(REL2_UNREPAIRED_SRC)/tb -- $(ECO_BASE) $(REL2_UNREPAIRED_PATCHES) -- \
	  sh -c 'rm -rf $(REL2_UNREPAIRED_SRC) && mkdir -p $(REL2_UNREPAIRED_SRC) && cp -r $(ECO_BASE) $(REL2_UNREPAIRED_SRC) && \
	    for patch in $(REL2_UNREPAIRED_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(REL2_UNREPAIRED_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

rel2-repair-bench rel2-repair-fails: BENCH_PERIOD = $(REL2_BENCH_PERIOD)

# The repair's runs on the repaired RTL, which must all pass
rel2-repair-bench: rel2-bench-build
	@mkdir -p $(REL2_BENCH_DIR)/repair
	@$(REL2_REPAIR_LIST) > $(REL2_BENCH_DIR)/repair/runs.txt
	@$(call rel2_runs,$(REL2_BENCH_BINARY),$(REL2_BENCH_DIR)/repair,$(REL2_BENCH_DIR)/repair/runs.txt,/dev/null)

# The same runs on the RTL before the repair, each of which must fail with
# its listed error and no other
rel2-repair-fails: rel2-unrepaired-src
	@mkdir -p $(REL2_UNREPAIRED_DIR)/verilator
	@flow/stage.sh --log $(REL2_UNREPAIRED_DIR)/verilator/build.log $(REL2_UNREPAIRED_DIR)/verilator.stamp \
	  $(REL2_UNREPAIRED_BINARY) -- $(REL2_UNREPAIRED_SRC)/rtl $(REL2_UNREPAIRED_SRC)/tb -- \
	  $(ECO_VERILATOR) -Mdir $(REL2_UNREPAIRED_DIR)/verilator \
	  $(subst $(REL2_SRC)/,$(REL2_UNREPAIRED_SRC)/,$(REL2_BENCH_RTL) $(REL2_BENCH_MODELS) $(REL2_BENCH_SOURCES))
	@$(REL2_REPAIR_LIST) > $(REL2_UNREPAIRED_DIR)/verilator/runs.txt
	@$(call rel2_runs,$(REL2_UNREPAIRED_BINARY),$(REL2_UNREPAIRED_DIR)/verilator,$(REL2_UNREPAIRED_DIR)/verilator/runs.txt,$(REL2_REPAIR_MISSES))
	@echo "rel2-repair-fails: every run of the repair fails before it with its listed error"
