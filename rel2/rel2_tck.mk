# ============================================================================
# rel2_tck.mk : release 1.3's tck start at 1.000 ns
# ============================================================================

# Release 2.0's bench starts tck at 3.463 ns, 250 ps after a clk edge.
# Release 1.3's bench starts it at 3.337 ns, which at 1.000 ns keeps every
# tck edge 124 ps after a clk edge, inside the bench's TAP edge guard of
# 150 ps. A copy of the 2.0 bench with that start must fail its bist and
# same-cycle runs on the unmeasured TAP start alone.
REL2_TCK_DIR     := $(REL2_DIR)/tck_1_3
REL2_TCK_BENCH   := $(REL2_TCK_DIR)/sre_tb.sv
REL2_TCK_BINARY  := $(REL2_TCK_DIR)/verilator/Vsre_tb
REL2_TCK_START   := 3.463ns
REL2_TCK_LOCKED  := 3.337ns
REL2_TCK_SOURCES := $(filter-out %/sre_tb.sv,$(REL2_BENCH_SOURCES)) $(REL2_TCK_BENCH)
REL2_TCK_RUNS    := +test=bist +test=bist_same_cycle
REL2_TCK_MISSES  := rel2/rel2_tck_misses.txt

.PHONY: rel2-tck-copy rel2-bench-tck-fails
rel2-bench-tck-fails: BENCH_PERIOD = $(REL2_BENCH_PERIOD)

rel2-tck-copy: rel2-src
	@mkdir -p $(REL2_TCK_DIR)/runs
	@test $$(grep -c '^        #($(REL2_TCK_START));$$' $(REL2_SRC)/tb/sre_tb.sv) -eq 1 || \
	  { echo "rel2-tck-copy: the bench's tck start of $(REL2_TCK_START) is not found once" >&2; exit 1; }
	@sed 's/^        #($(REL2_TCK_START));$$/        #($(REL2_TCK_LOCKED));/' $(REL2_SRC)/tb/sre_tb.sv > $(REL2_TCK_BENCH)
	@test $$(diff $(REL2_SRC)/tb/sre_tb.sv $(REL2_TCK_BENCH) | grep -c '^[<>]') -eq 2 || \
	  { echo "rel2-tck-copy: the copy differs in more than the tck start" >&2; exit 1; }

# Both runs are listed misses: each must fail, and every error it reports
# must be the unmeasured TAP start
rel2-bench-tck-fails: rel2-tck-copy
	@flow/stage.sh --log $(REL2_TCK_DIR)/build.log $(REL2_TCK_DIR)/verilator.stamp $(REL2_TCK_BINARY) -- \
	  $(REL2_SRC)/rtl $(REL2_SRC)/tb $(REL2_TCK_BENCH) -- \
	  $(ECO_VERILATOR) -Mdir $(REL2_TCK_DIR)/verilator $(REL2_BENCH_RTL) $(REL2_BENCH_MODELS) $(REL2_TCK_SOURCES)
	@printf '%s\n' $(REL2_TCK_RUNS) > $(REL2_TCK_DIR)/runs.txt
	@$(call rel2_runs,$(REL2_TCK_BINARY),$(REL2_TCK_DIR)/runs,$(REL2_TCK_DIR)/runs.txt,$(REL2_TCK_MISSES))
	@grep -h '^BENCH ERROR' $(REL2_TCK_DIR)/runs/test=bist.log | head -n 1 | \
	  sed 's/^/rel2-bench-tck-fails: tck at $(REL2_TCK_LOCKED): /'
