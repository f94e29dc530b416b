# ============================================================================
# rel2_tck.mk : release 2.0 bench runs with tck started off the clk edge
# ============================================================================

# The locked bench starts tck at 3.337 ns. At 1.000 ns every tck edge then
# keeps one phase, 124 ps after a clk edge, inside the bench's guard of
# 150 ps (TAP_EDGE_GUARD_PS), so the bist run measures no TAP start and
# fails. These runs take a copy of the bench with tck started at 3.463 ns,
# 250 ps after a clk edge, and nothing else changed.
REL2_TCK_DIR     := $(REL2_DIR)/tck
REL2_TCK_BENCH   := $(REL2_TCK_DIR)/sre_tb.sv
REL2_TCK_BINARY  := $(REL2_TCK_DIR)/verilator/Vsre_tb
REL2_TCK_START   := 3.463ns
REL2_TCK_SOURCES := $(filter-out %/sre_tb.sv,$(REL2_BENCH_SOURCES)) $(REL2_TCK_BENCH)
REL2_TCK_MISSES  := rel2/rel2_tck_misses.txt

.PHONY: rel2-tck-copy rel2-bench-tck rel2-bench-tck-fails
rel2-bench-tck rel2-bench-tck-fails: BENCH_PERIOD = $(REL2_BENCH_PERIOD)

rel2-tck-copy: rel2-src
	@mkdir -p $(REL2_TCK_DIR)/runs
	@test $$(grep -c '^        #(3.337ns);$$' $(REL2_SRC)/tb/sre_tb.sv) -eq 1 || \
	  { echo "rel2-bench-tck: the bench's tck start of 3.337 ns is not found once" >&2; exit 1; }
	@sed 's/^        #(3.337ns);$$/        #($(REL2_TCK_START));/' $(REL2_SRC)/tb/sre_tb.sv > $(REL2_TCK_BENCH)
	@test $$(diff $(REL2_SRC)/tb/sre_tb.sv $(REL2_TCK_BENCH) | grep -c '^[<>]') -eq 2 || \
	  { echo "rel2-bench-tck: the copy differs in more than the tck start" >&2; exit 1; }

rel2-bench-tck: rel2-tck-copy
	@flow/stage.sh --log $(REL2_TCK_DIR)/build.log $(REL2_TCK_DIR)/verilator.stamp $(REL2_TCK_BINARY) -- \
	  $(REL2_SRC)/rtl $(REL2_SRC)/tb $(REL2_TCK_BENCH) -- \
	  $(ECO_VERILATOR) -Mdir $(REL2_TCK_DIR)/verilator $(REL2_BENCH_RTL) $(REL2_BENCH_MODELS) $(REL2_TCK_SOURCES)
	@$(REL2_BENCH_RUNS) > $(REL2_TCK_DIR)/runs.txt
	@$(call rel2_runs,$(REL2_TCK_BINARY),$(REL2_TCK_DIR)/runs,$(REL2_TCK_DIR)/runs.txt,$(REL2_TCK_MISSES))

# The locked bench's own bist run must fail on the TAP start alone
rel2-bench-tck-fails: rel2-bench-build
	@mkdir -p $(REL2_TCK_DIR)/locked
	@$(REL2_BENCH_BINARY) +test=bist +period_ns=$(BENCH_PERIOD) < /dev/null > $(REL2_TCK_DIR)/locked/test=bist.log 2>&1; \
	log=$(REL2_TCK_DIR)/locked/test=bist.log; \
	if grep -q '^BENCH PASS$$' $$log; then echo "rel2-bench-tck-fails: the locked bench's bist run passed" >&2; exit 1; fi; \
	grep -q '^BENCH ERROR .*TAP starts (-1) not measured' $$log || \
	  { tail -n 5 $$log; echo "rel2-bench-tck-fails: the bist run failed otherwise" >&2; exit 1; }; \
	grep '^BENCH ERROR' $$log | head -n 1 | sed 's/^/rel2-bench-tck-fails: locked bench: /'
