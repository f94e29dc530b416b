# ============================================================================
# eco2_bench.mk : release 1.2 bench runs and revision reads
# ============================================================================

ECO2_BENCH_DIR         := $(ECO2_DIR)/tb
ECO2_BENCH_BINARY      := $(ECO2_BENCH_DIR)/verilator/Vsre_tb

# Sign-off's twelve runs, then the own runs of BIST starts beside them
ECO2_BENCH_RUNS        := python3 -c 'import json; print("\n".join(json.load(open("design_eco2.json"))["bench"]["plusargs"]))'
ECO2_OWN_RUNS          := +test=bist_same_cycle +test=bist_tap_traffic +test=bist_tap_only

# The tie cells of the revision field have behavioural models for these
# runs only. Sign-off's bench takes the kit's cell models, so the design
# files do not list them.
ECO2_TIE_MODELS        := tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v

# Sources as sign-off reads them
design_files            = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
ECO1_BENCH_RTL         := $(call design_files,design_eco1.json)
ECO2_BENCH_RTL         := $(call design_files,design_eco2.json)
ECO2M_BENCH_RTL        := $(call design_files,design_eco2_metal.json)
ECO2_BENCH_MODELS      := $(addprefix $(ECO2_SRC)/,$(BENCH_MODELS) $(ECO2_TIE_MODELS))
ECO2_BENCH_SOURCES     := $(addprefix $(ECO2_SRC)/,$(BENCH_SOURCES))
ECO2_RESET_X           := $(addprefix $(ECO2_SRC)/,$(RESET_X_SOURCES))
ECO2M_BENCH_DIR        := $(ECO2M_DIR)/tb
ECO2M_BENCH_MODELS     := $(addprefix $(ECO2M_SRC)/,$(BENCH_MODELS) $(ECO2_TIE_MODELS))
ECO2M_BENCH_SOURCES    := $(addprefix $(ECO2M_SRC)/,$(BENCH_SOURCES))
ECO2M_RESET_X          := $(addprefix $(ECO2M_SRC)/,$(RESET_X_SOURCES))

# The runs that read ID over AHB-Lite or IDCODE through the TAP
ECO2_REVISION_RUNS     := +test=resets +test=registers

.PHONY: eco2-bench-build eco2-bench eco2-bench-4state eco2-reset-x eco2-bench-fails eco2m-bench eco2m-bench-fails

# ----------------------------------------------------------------------------
# Run helpers
# ----------------------------------------------------------------------------

# $(call eco2_verilate,FOLDER,FILES) builds the bench into FOLDER/verilator
define eco2_verilate
mkdir -p $(1) && \
$(ECO_VERILATOR) -Mdir $(1)/verilator $(2) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# $(call eco2_runs,COMMAND,FOLDER,LIST) runs COMMAND once for each line of
# LIST, each in its own log. It fails if any run's last verdict is not
# BENCH PASS, after all have run.
define eco2_runs
test -s $(3) || { echo "eco2: run list $(3) is missing or empty" >&2; exit 1; }; \
failed=0; \
while read -r plusargs; do \
  test -n "$$plusargs" || { echo "eco2: blank line in $(3)" >&2; failed=1; continue; }; \
  test=$${plusargs#+}; test=$${test// +/,}; \
  log=$(2)/$$test.log; start=$$EPOCHREALTIME; \
  $(1) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
  printf '%-32s %-11s %6.1f s\n' $$test "$${verdict:-no verdict}" $$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
  grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log || failed=1; \
done < $(3); \
test $$failed -eq 0
endef

# $(call eco2_revision_fails,FOLDER,RTL,TB,ID,IDCODE,WHAT) builds the bench
# and the reset bench of the patched copy TB on RTL, whose ID and IDCODE
# read the values given. Every revision read must fail and report them.
define eco2_revision_fails
$(call eco2_verilate,$(1),$(2) $(addprefix $(3)/,$(BENCH_MODELS) $(BENCH_SOURCES)))
failed=0; \
for plusargs in $(ECO2_REVISION_RUNS); do \
  test=$${plusargs#+}; log=$(1)/$$test.log; \
  $(1)/verilator/Vsre_tb $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
  if grep -q '^BENCH PASS$$' $$log; then echo "eco2: $$test passed on $(6)" >&2; failed=1; fi; \
  grep -q '^BENCH ERROR ahb: ID.* reads $(4), expected ' $$log || \
    { echo "eco2: $$test on $(6) reported no ID of $(4)" >&2; failed=1; }; \
  if [ $$test = test=resets ] && ! grep -q '^BENCH ERROR.* reads $(5)' $$log; then \
    echo "eco2: $$test on $(6) reported no IDCODE of $(5)" >&2; failed=1; \
  fi; \
  echo "$$test on $(6):"; grep '^BENCH ERROR' $$log | head -n 3 | sed 's/^/    /'; \
done; \
mkdir -p $(1)/reset_x && \
printf '%s\n' $(2) $(addprefix $(3)/,$(BENCH_MODELS) $(RESET_X_SOURCES)) > $(1)/reset_x/files.f; \
if { $(call reset_x_run,$(1)/reset_x,rtl); }; then echo "eco2: the reset bench passed on $(6)" >&2; failed=1; fi; \
grep -q '^RESET X ERROR.*: ID reads $(4), ERROR 0$$' $(1)/reset_x/rtl.log || \
  { echo "eco2: the reset bench on $(6) reported no ID of $(4)" >&2; failed=1; }; \
grep -q '^RESET X ERROR.*: IDCODE reads $(5)$$' $(1)/reset_x/rtl.log || \
  { echo "eco2: the reset bench on $(6) reported no IDCODE of $(5)" >&2; failed=1; }; \
test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# Release 1.2 bench
# ----------------------------------------------------------------------------

eco2-bench-build: eco2-src
	@mkdir -p $(ECO2_BENCH_DIR)/verilator
	@flow/stage.sh --log $(ECO2_BENCH_DIR)/verilator/build.log $(ECO2_BENCH_DIR)/verilator.stamp $(ECO2_BENCH_BINARY) -- \
	  $(ECO2_SRC)/rtl $(ECO2_SRC)/tb -- \
	  $(ECO_VERILATOR) -Mdir $(ECO2_BENCH_DIR)/verilator $(ECO2_BENCH_RTL) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_SOURCES)

eco2-bench: eco2-bench-build
	@{ $(ECO2_BENCH_RUNS) && printf '%s\n' $(ECO2_OWN_RUNS); } > $(ECO2_BENCH_DIR)/verilator/runs.txt
	@$(call eco2_runs,$(ECO2_BENCH_BINARY),$(ECO2_BENCH_DIR)/verilator,$(ECO2_BENCH_DIR)/verilator/runs.txt)

# The four-state runs take the simulator command of the gate-level runs,
# which caps its threads
eco2-bench-4state: eco2-src
	@mkdir -p $(ECO2_BENCH_DIR)/4state
	@{ $(ECO2_BENCH_RUNS) && printf '%s\n' $(ECO2_OWN_RUNS); } > $(ECO2_BENCH_DIR)/4state/runs.txt
	@printf '%s\n' $(ECO2_BENCH_RTL) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_SOURCES) > $(ECO2_BENCH_DIR)/4state/files.f
	@$(call eco2_runs,$(GATE_SIM) -f $(ECO2_BENCH_DIR)/4state/files.f --top sre_tb,$(ECO2_BENCH_DIR)/4state,$(ECO2_BENCH_DIR)/4state/runs.txt)

eco2-reset-x: eco2-src
	@mkdir -p $(ECO2_BENCH_DIR)/reset_x
	@printf '%s\n' $(ECO2_BENCH_RTL) $(ECO2_BENCH_MODELS) $(ECO2_RESET_X) > $(ECO2_BENCH_DIR)/reset_x/files.f
	@$(call reset_x_run,$(ECO2_BENCH_DIR)/reset_x,rtl)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Copies of the release 1.2 RTL with one mutant each. The CLEAR of a CTRL
# write in the accept cycle, and the count of an event taken in the accept
# cycle, must each be reported by the run that holds the case.
ECO2_CASE_RUNS         := +test=bist +test=bist_same_cycle
ECO2_CLEAR_LOST        := tests/cases/eco2_clear_lost/clear_lost_in_accept.patch
ECO2_CLEAR_MESSAGE     := CTRL write with CLEAR in the cycle of a TAP start: counters read [0-9a-f]* during the run, CLEAR lost
ECO2_UNCOUNTED         := tests/cases/eco2_event_uncounted/accept_cycle_uncounted.patch
ECO2_UNCOUNTED_MESSAGE := TAP and AHB starts in one cycle with ENABLE 1: EVENTS_IN reads [0-9]* after the event of the accept cycle, [0-9]* before

# $(call eco2_case_fails,FOLDER,PATCH,MESSAGE) runs the case runs on the
# release 1.2 RTL with PATCH applied, each of which must report MESSAGE
define eco2_case_fails
rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO2_SRC)/rtl $(1) && patch -s -p1 -d $(1) < $(2)
$(call eco2_verilate,$(1),$(addprefix $(1)/rtl/,$(notdir $(ECO2_BENCH_RTL))) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_SOURCES))
failed=0; \
for plusargs in $(ECO2_CASE_RUNS); do \
  test=$${plusargs#+}; log=$(1)/$$test.log; \
  $(1)/verilator/Vsre_tb $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
  if grep -q '^BENCH PASS$$' $$log; then echo "eco2: $$test passed with $(2)" >&2; failed=1; fi; \
  grep -q '^BENCH ERROR cycle [0-9]*: $(3)$$' $$log || \
    { echo "eco2: $$test with $(2) did not report the case" >&2; failed=1; }; \
  echo "$$test with $(notdir $(2)):"; grep '^BENCH ERROR' $$log | head -n 3 | sed 's/^/    /'; \
done; \
test $$failed -eq 0
endef

# The revision reads of the bench fail on release 1.1, and each new case of
# the accept cycle fails on its mutant
eco2-bench-fails: eco-src eco2-src
	@$(call eco2_revision_fails,$(ECO2_BENCH_DIR)/release_1_1,$(ECO1_BENCH_RTL),$(ECO2_SRC),53524501,1c5e0001,release 1.1)
	@$(call eco2_case_fails,$(ECO2_BENCH_DIR)/clear_lost,$(ECO2_CLEAR_LOST),$(ECO2_CLEAR_MESSAGE))
	@$(call eco2_case_fails,$(ECO2_BENCH_DIR)/event_uncounted,$(ECO2_UNCOUNTED),$(ECO2_UNCOUNTED_MESSAGE))
	@echo "eco2-bench-fails: revision 1 is refused, and the lost CLEAR and the uncounted event are caught"

# ----------------------------------------------------------------------------
# Metal-only rehearsal: revision 3
# ----------------------------------------------------------------------------

eco2m-bench: eco2m-src
	@$(call eco2_verilate,$(ECO2M_BENCH_DIR),$(ECO2M_BENCH_RTL) $(ECO2M_BENCH_MODELS) $(ECO2M_BENCH_SOURCES))
	@printf '%s\n' $(ECO2_REVISION_RUNS) > $(ECO2M_BENCH_DIR)/runs.txt
	@$(call eco2_runs,$(ECO2M_BENCH_DIR)/verilator/Vsre_tb,$(ECO2M_BENCH_DIR),$(ECO2M_BENCH_DIR)/runs.txt)
	@mkdir -p $(ECO2M_BENCH_DIR)/reset_x
	@printf '%s\n' $(ECO2M_BENCH_RTL) $(ECO2M_BENCH_MODELS) $(ECO2M_RESET_X) > $(ECO2M_BENCH_DIR)/reset_x/files.f
	@$(call reset_x_run,$(ECO2M_BENCH_DIR)/reset_x,rtl)

# Release 1.2's bench on the rehearsal's RTL
eco2m-bench-fails: eco2-src eco2m-src
	@$(call eco2_revision_fails,$(ECO2M_BENCH_DIR)/release_1_2,$(ECO2M_BENCH_RTL) $(addprefix $(ECO2_SRC)/,$(ECO2_TIE_MODELS)),$(ECO2_SRC),53524503,3c5e0001,the rehearsal)
	@echo "eco2m-bench-fails: release 1.2's bench refuses revision 3"
