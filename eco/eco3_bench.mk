# ============================================================================
# eco3_bench.mk : release 1.3 bench runs and the bridge reset cases
# ============================================================================

ECO3_BENCH_DIR      := $(ECO3_DIR)/tb
ECO3_BENCH_BINARY   := $(ECO3_BENCH_DIR)/verilator/Vsre_tb

# Release 1.3 keeps release 1.2's twelve sign-off runs. Its own runs are
# release 1.2's and the replay of the bridge proof's counterexample, which
# sign-off's limit of twelve runs leaves out of design JSON.
ECO3_BENCH_RUNS     := $(ECO2_BENCH_RUNS)
ECO3_OWN_RUNS       := $(ECO2_OWN_RUNS) +test=bridge_reset

ECO3_BENCH_RTL      := $(ECO3_RTL_FILES)
ECO3_BENCH_MODELS   := $(addprefix $(ECO3_SRC)/,$(BENCH_MODELS) $(ECO2_TIE_MODELS))
ECO3_BENCH_SOURCES  := $(addprefix $(ECO3_SRC)/,$(BENCH_SOURCES))

# Bridge faults that the register model reports: a write answered ERROR
# that took effect, and a register read back with another value than the
# writes answered OKAY left in it
ECO3_BRIDGE_FAULT   := bridge: (write of [0-9a-f]{8} to (AGE|ACK)_PERIOD answered ERROR at [0-9.]* ns took effect|(AGE|ACK)_PERIOD reads [0-9a-f]{8} at )
ECO3_REPLAY_FAULT   := bridge: write of 00000135 to ACK_PERIOD answered ERROR at [0-9.]* ns took effect

# Routed netlists of the replay at gate level: release 1.3's must pass it
# and release 1.2's must fail it
ECO3_BRIDGE_NETLIST       ?= $(ECO3_DIR)/flow/eco.v
ECO3_BRIDGE_FAILS_NETLIST ?= $(ECO2_FLOW)/eco.v

.PHONY: eco3-bench-build eco3-bench eco3-bench-fails eco3-bridge-gate eco3-bridge-gate-fails

# ----------------------------------------------------------------------------
# Release 1.3 bench
# ----------------------------------------------------------------------------

eco3-bench-build: eco3-src
	@mkdir -p $(ECO3_BENCH_DIR)/verilator
	@flow/stage.sh --log $(ECO3_BENCH_DIR)/verilator/build.log $(ECO3_BENCH_DIR)/verilator.stamp $(ECO3_BENCH_BINARY) -- \
	  $(ECO3_SRC)/rtl $(ECO3_SRC)/tb -- \
	  $(ECO_VERILATOR) -Mdir $(ECO3_BENCH_DIR)/verilator $(ECO3_BENCH_RTL) $(ECO3_BENCH_MODELS) $(ECO3_BENCH_SOURCES)

eco3-bench: eco3-bench-build
	@{ $(ECO3_BENCH_RUNS) && printf '%s\n' $(ECO3_OWN_RUNS); } > $(ECO3_BENCH_DIR)/verilator/runs.txt
	@$(call eco2_runs,$(ECO3_BENCH_BINARY),$(ECO3_BENCH_DIR)/verilator,$(ECO3_BENCH_DIR)/verilator/runs.txt)
	@grep -h '^bench: random core resets' $(ECO3_BENCH_DIR)/verilator/test=resets.log

# ----------------------------------------------------------------------------
# Failing cases on release 1.2's RTL
# ----------------------------------------------------------------------------

# $(call eco3_fault_run,BINARY,FOLDER,PLUSARGS,FAULT) runs the bench once,
# and passes only when the run fails and reports FAULT
define eco3_fault_run
test=$$(echo '$(3)' | sed 's/^+//; s/ +/,/g'); log=$(2)/$$test.log; start=$$EPOCHREALTIME; \
$(1) $(3) +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
printf '%-32s %-11s %6.1f s\n' $$test "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" \
  $$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
failed=0; \
if grep -q '^BENCH PASS$$' $$log; then echo "eco3: $$test passed on release 1.2" >&2; failed=1; fi; \
grep -Eq '^BENCH ERROR cycle [0-9]*: $(4)' $$log || \
  { echo "eco3: $$test on release 1.2 reported no bridge fault" >&2; failed=1; }; \
grep -E '^BENCH ERROR cycle [0-9]*: $(4)' $$log | head -n 3 | sed 's/^/    /'; \
grep -h '^bench: \(random core resets\|bridge_reset\)' $$log | sed 's/^/    /'; \
test $$failed -eq 0
endef

# The revision reads refuse revision 2, and the random core resets and the
# replay each find the DR-5 fault in release 1.2's bridge
ECO3_FAILS_DIR := $(ECO3_BENCH_DIR)/release_1_2
eco3-bench-fails: eco2-src eco3-src
	@$(call eco2_revision_fails,$(ECO3_FAILS_DIR),$(ECO2_BENCH_RTL) $(addprefix $(ECO3_SRC)/,$(ECO2_TIE_MODELS)),$(ECO3_SRC),53524502,2c5e0001,release 1.2)
	@grep -Eq '^BENCH ERROR cycle [0-9]*: $(ECO3_BRIDGE_FAULT)' $(ECO3_FAILS_DIR)/test=resets.log || \
	  { echo "eco3: test=resets on release 1.2 reported no bridge fault" >&2; exit 1; }
	@echo "test=resets on release 1.2, bridge faults:"
	@grep -E '^BENCH ERROR cycle [0-9]*: $(ECO3_BRIDGE_FAULT)' $(ECO3_FAILS_DIR)/test=resets.log | head -n 3 | sed 's/^/    /'
	@grep -h '^bench: random core resets' $(ECO3_FAILS_DIR)/test=resets.log | sed 's/^/    /'
	@$(call eco3_fault_run,$(ECO3_FAILS_DIR)/verilator/Vsre_tb,$(ECO3_FAILS_DIR),+test=bridge_reset,$(ECO3_REPLAY_FAULT))
	@echo "eco3-bench-fails: revision 2 is refused, and the random resets and the replay find the DR-5 fault"

# ----------------------------------------------------------------------------
# Replay on routed netlists
# ----------------------------------------------------------------------------

ECO3_GATE_DIR := $(ECO3_DIR)/gate

eco3-bridge-gate: eco3-src
	@$(call gate_netlist_files,$(ECO3_GATE_DIR)/bridge_reset,$(ECO3_BRIDGE_NETLIST),$(ECO3_BENCH_SOURCES))
	@log=$(ECO3_GATE_DIR)/bridge_reset/test=bridge_reset.log; start=$$SECONDS; \
	if $(GATE_SIM) -f $(ECO3_GATE_DIR)/bridge_reset/files.f --top sre_tb +test=bridge_reset +period_ns=$(BENCH_PERIOD) \
	     < /dev/null > $$log 2>&1 && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	printf '%-30s %s in %d s on %s\n' test=bridge_reset $$verdict $$((SECONDS - start)) $(ECO3_BRIDGE_NETLIST); \
	grep -E '^(BENCH ERROR|bench: bridge_reset)' $$log | head -n 8 | sed 's/^/    /'; \
	test $$verdict = PASS

eco3-bridge-gate-fails: eco3-src
	@$(call gate_netlist_files,$(ECO3_GATE_DIR)/bridge_reset_1_2,$(ECO3_BRIDGE_FAILS_NETLIST),$(ECO3_BENCH_SOURCES))
	@$(call eco3_fault_run,$(GATE_SIM) -f $(ECO3_GATE_DIR)/bridge_reset_1_2/files.f --top sre_tb,$(ECO3_GATE_DIR)/bridge_reset_1_2,+test=bridge_reset,$(ECO3_REPLAY_FAULT))
	@echo "eco3-bridge-gate-fails: the replay finds the DR-5 fault in $(ECO3_BRIDGE_FAILS_NETLIST)"
