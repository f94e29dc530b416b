# ============================================================================
# gate.mk : BIST on the routed netlist, unknowns after reset
# ============================================================================

GATE_DIR      := $(BUILD)/gate
GATE_THREADS  ?= 4
GATE_NETLIST  ?= $(FLOW_DIR)/eco.v
# The netlist is built by this target first; GATE_LAYOUT= takes it as it is
GATE_LAYOUT   ?= final
GATE_MONITOR  := tb/gate/sre_bist_trace_pkg.sv tb/gate/sre_bist_monitor.sv tb/gate/sre_bist_march_monitor.sv
RESET_X_BENCH := tb/gate/sre_reset_x_tb.sv
GATE_BAD_TIES := tests/cases/gate_bist_bad/ties.txt
GATE_BAD_ARGS := tests/cases/gate_bist_bad/limit.args
GATE_NO_MARCH := tests/cases/gate_bist_march_bad/ties.txt
RESET_X_BAD   := tests/cases/reset_x_bad/bridge_state.patch

# The bench's BIST runs, each with the number of runs the monitor must time
GATE_BIST_RUNS := '+test=bist +bist_runs=3' \
                  '+test=bist_fault +mem_fault=1' \
                  '+test=bist_fault +mem_fault=0'

# Macros in the order of the fail map, and a stuck bit of each polarity in
# one macro at a time
GATE_MACROS     := u_ingress.u_fifo_lo.u_ram u_ingress.u_fifo_hi.u_ram \
                   $(foreach way,0 1 2 3,u_coalesce.u_tag$(way).u_ram) \
                   $(foreach way,0 1 2 3,u_coalesce.u_rec$(way).u_ram) \
                   u_retx.u_win0.u_ram u_retx.u_win1.u_ram
GATE_MACRO_RUNS := $(foreach macro,$(GATE_MACROS),$(foreach value,1 0, \
                   '+test=bist_fault +mem_fault=$(value) +mem_fault_macro=$(macro)'))

.PHONY: gate-bist gate-bist-fails gate-bist-macros gate-bist-macros-fails gate-bist-table \
        reset-x reset-x-fails

# ----------------------------------------------------------------------------
# Netlist cell models and file lists
# ----------------------------------------------------------------------------

# $(call gate_netlist_files,FOLDER,NETLIST,SOURCES) writes FOLDER/files.f
# with the kit's cell models renamed for the netlist's flavours
define gate_netlist_files
test -n "$(GATE_SIM)" || { echo "gate: GATE_SIM is not set by tools/tools.mk" >&2; exit 1; }; \
test -f $(2) || { echo "gate: netlist $(2) is missing" >&2; exit 1; }; \
mkdir -p $(1) && \
python3 scripts/sim_cells.py --netlist $(2) --models $(PLATFORM_DIR)/verilog/stdcell \
  --skip ICGx1_ASAP7_75t_L --out $(1)/cells.v > $(1)/cells.log && \
printf '%s\n' $(1)/cells.v $(2) $(BENCH_MODELS) $(3) > $(1)/files.f
endef

# ----------------------------------------------------------------------------
# BIST runs of the bench
# ----------------------------------------------------------------------------

# $(call gate_bist_runs,FOLDER,RUNS,PLUSARGS) runs the bench once for each
# entry of RUNS on FOLDER/files.f, with the port monitor bound to the top.
# A run passes with BENCH PASS, no BENCH FAIL and BIST MONITOR PASS.
define gate_bist_runs
failed=0; \
for plusargs in $(2); do \
  test=$${plusargs#+}; test=$${test%% +bist_runs=*}; test=$${test// +/,}; \
  log=$(1)/$$test.log; start=$$SECONDS; \
  if $(GATE_SIM) -f $(1)/files.f --top sre_tb $$plusargs $(3) +period_ns=$(BENCH_PERIOD) \
       < /dev/null > $$log 2>&1 \
     && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log \
     && grep -q '^BIST MONITOR PASS$$' $$log; then \
    verdict=PASS; \
  else \
    verdict=FAIL; failed=1; \
  fi; \
  printf '%-30s %s in %d s\n' $$test $$verdict $$((SECONDS - start)); \
  grep -E '^(bist monitor|BENCH ERROR|BIST MONITOR ERROR)' $$log | head -n 12 | sed 's/^/    /'; \
done; \
test $$failed -eq 0
endef

gate-bist: $(GATE_LAYOUT)
	@$(call gate_netlist_files,$(GATE_DIR)/bist,$(GATE_NETLIST),$(BENCH_SOURCES) $(GATE_MONITOR))
	@$(call gate_bist_runs,$(GATE_DIR)/bist,$(GATE_BIST_RUNS),)

# A netlist with one collar's fail flop held set, and the good netlist
# against a limit shorter than a run, must both fail
gate-bist-fails: $(GATE_LAYOUT)
	@mkdir -p $(GATE_DIR)/bist_bad
	@python3 tb/gate/netlist_tie.py --netlist $(GATE_NETLIST) --ties $(GATE_BAD_TIES) \
	  --out $(GATE_DIR)/bist_bad/eco_tied.v
	@$(call gate_netlist_files,$(GATE_DIR)/bist_bad,$(GATE_DIR)/bist_bad/eco_tied.v,$(BENCH_SOURCES) $(GATE_MONITOR))
	@echo "gate-bist-fails: netlist with the ties of $(GATE_BAD_TIES)"
	@if $(call gate_bist_runs,$(GATE_DIR)/bist_bad,'+test=bist +bist_runs=3',); then \
	  echo "gate-bist-fails: the netlist with a failing collar passed" >&2; exit 1; \
	fi
	@grep -q 'expected fail map 000' $(GATE_DIR)/bist_bad/test=bist.log || \
	  { echo "gate-bist-fails: the failing collar was not reported" >&2; exit 1; }
	@$(call gate_netlist_files,$(GATE_DIR)/bist_limit,$(GATE_NETLIST),$(BENCH_SOURCES) $(GATE_MONITOR))
	@echo "gate-bist-fails: routed netlist with the plusargs of $(GATE_BAD_ARGS)"
	@if $(call gate_bist_runs,$(GATE_DIR)/bist_limit,'+test=bist +bist_runs=3',$$(grep -v '^#' $(GATE_BAD_ARGS))); then \
	  echo "gate-bist-fails: runs longer than the short limit passed" >&2; exit 1; \
	fi
	@grep -q '^BIST MONITOR ERROR.*limit' $(GATE_DIR)/bist_limit/test=bist.log || \
	  { echo "gate-bist-fails: the short limit was not reported" >&2; exit 1; }
	@mkdir -p $(GATE_DIR)/bist_march_bad
	@python3 tb/gate/netlist_tie.py --netlist $(GATE_NETLIST) --ties $(GATE_NO_MARCH) \
	  --out $(GATE_DIR)/bist_march_bad/eco_tied.v
	@$(call gate_netlist_files,$(GATE_DIR)/bist_march_bad,$(GATE_DIR)/bist_march_bad/eco_tied.v,$(BENCH_SOURCES) $(GATE_MONITOR))
	@echo "gate-bist-fails: netlist with the ties of $(GATE_NO_MARCH)"
	@if $(call gate_bist_runs,$(GATE_DIR)/bist_march_bad,'+test=bist +bist_runs=3',); then \
	  echo "gate-bist-fails: the netlist with broken marches passed" >&2; exit 1; \
	fi
	@grep -q '^BIST MONITOR ERROR.*no complete March C- seen at u_coalesce.u_rec2.u_ram$$' \
	  $(GATE_DIR)/bist_march_bad/test=bist.log || \
	  { echo "gate-bist-fails: the macro left out was not reported" >&2; exit 1; }
	@grep -q '^BIST MONITOR ERROR.*u_coalesce.u_tag0.u_ram: March C- element 0 expected w0 at 8, saw write at 0' \
	  $(GATE_DIR)/bist_march_bad/test=bist.log || \
	  { echo "gate-bist-fails: the march out of order was not reported" >&2; exit 1; }
	@echo "gate-bist-fails: the failing collar, the short limit, the macro left out and the march out of order are all caught"

# ----------------------------------------------------------------------------
# Stuck bits in one macro at a time
# ----------------------------------------------------------------------------

# Each run must report exactly the macro with the stuck bit, from AHB and
# from the TAP
gate-bist-macros: $(GATE_LAYOUT)
	@$(call gate_netlist_files,$(GATE_DIR)/bist_macros,$(GATE_NETLIST),$(BENCH_SOURCES) $(GATE_MONITOR))
	@$(call gate_bist_runs,$(GATE_DIR)/bist_macros,$(GATE_MACRO_RUNS),)

# A stuck bit in the way 2 tags, on the netlist whose way 1 tag collar always
# fails, names two macros and must fail
gate-bist-macros-fails: $(GATE_LAYOUT)
	@mkdir -p $(GATE_DIR)/bist_macros_bad
	@python3 tb/gate/netlist_tie.py --netlist $(GATE_NETLIST) --ties $(GATE_BAD_TIES) \
	  --out $(GATE_DIR)/bist_macros_bad/eco_tied.v
	@$(call gate_netlist_files,$(GATE_DIR)/bist_macros_bad,$(GATE_DIR)/bist_macros_bad/eco_tied.v,$(BENCH_SOURCES) $(GATE_MONITOR))
	@echo "gate-bist-macros-fails: netlist with the ties of $(GATE_BAD_TIES)"
	@if $(call gate_bist_runs,$(GATE_DIR)/bist_macros_bad,'+test=bist_fault +mem_fault=1 +mem_fault_macro=u_coalesce.u_tag2.u_ram',); then \
	  echo "gate-bist-macros-fails: a fail map naming two macros passed" >&2; exit 1; \
	fi
	@grep -q '^BENCH ERROR.*BIST_STATUS 00180006, expected fail map 010$$' \
	  $(GATE_DIR)/bist_macros_bad/test=bist_fault,mem_fault=1,mem_fault_macro=u_coalesce.u_tag2.u_ram.log || \
	  { echo "gate-bist-macros-fails: the extra macro was not reported" >&2; exit 1; }
	@echo "gate-bist-macros-fails: a fail map naming a second macro is caught"

# Per-macro table from the logs of both targets
GATE_TABLE      ?= tb/gate/bist_table.py
GATE_TABLE_ARGS ?=
gate-bist-table: gate-bist gate-bist-macros
	@python3 $(GATE_TABLE) --bist $(GATE_DIR)/bist --macros $(GATE_DIR)/bist_macros \
	  --netlist $(GATE_NETLIST) --order '$(GATE_MACROS)' --out $(GATE_DIR)/bist_table.txt $(GATE_TABLE_ARGS)

# ----------------------------------------------------------------------------
# Unknown control outputs after reset, RTL and routed netlist
# ----------------------------------------------------------------------------

# $(call reset_x_run,FOLDER,NAME) runs the reset bench on FOLDER/files.f
define reset_x_run
start=$$SECONDS; \
if $(GATE_SIM) -f $(1)/files.f --top sre_reset_x_tb < /dev/null > $(1)/$(2).log 2>&1 \
   && grep -q '^RESET X PASS$$' $(1)/$(2).log; then verdict=PASS; else verdict=FAIL; fi; \
printf '%-30s %s in %d s\n' "reset-x $(2)" $$verdict $$((SECONDS - start)); \
grep -E '^(reset-x|RESET X ERROR)' $(1)/$(2).log | head -n 12 | sed 's/^/    /'; \
test $$verdict = PASS
endef

RESET_X_SOURCES := tb/sre_ahb_master.sv tb/sre_tap_master.sv $(RESET_X_BENCH)

reset-x: $(GATE_LAYOUT)
	@test -n "$(GATE_SIM)" || { echo "reset-x: GATE_SIM is not set by tools/tools.mk" >&2; exit 1; }
	@mkdir -p $(GATE_DIR)/reset_x/rtl
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(RESET_X_SOURCES) > $(GATE_DIR)/reset_x/rtl/files.f
	@$(call gate_netlist_files,$(GATE_DIR)/reset_x/netlist,$(GATE_NETLIST),$(RESET_X_SOURCES))
	@failed=0; \
	{ $(call reset_x_run,$(GATE_DIR)/reset_x/rtl,rtl); } || failed=1; \
	{ $(call reset_x_run,$(GATE_DIR)/reset_x/netlist,netlist); } || failed=1; \
	test $$failed -eq 0

# An RTL copy whose bridge state register has no reset must fail. The patch
# applies below RESET_X_BAD_ROOT, where the copy's rtl/ folder is.
RESET_X_BAD_ROOT ?= $(GATE_DIR)/reset_x_bad
reset-x-fails:
	@test -n "$(GATE_SIM)" || { echo "reset-x-fails: GATE_SIM is not set by tools/tools.mk" >&2; exit 1; }
	@rm -rf $(GATE_DIR)/reset_x_bad
	@mkdir -p $(GATE_DIR)/reset_x_bad
	@cp --parents $(BENCH_RTL) $(GATE_DIR)/reset_x_bad
	@patch -s -p1 -d $(RESET_X_BAD_ROOT) < $(RESET_X_BAD)
	@printf '%s\n' $(addprefix $(GATE_DIR)/reset_x_bad/,$(BENCH_RTL)) $(BENCH_MODELS) $(RESET_X_SOURCES) \
	  > $(GATE_DIR)/reset_x_bad/files.f
	@if $(call reset_x_run,$(GATE_DIR)/reset_x_bad,rtl_bad); then \
	  echo "reset-x-fails: the reset-less register passed" >&2; exit 1; \
	fi
	@grep -q '^RESET X ERROR.*hreadyout' $(GATE_DIR)/reset_x_bad/rtl_bad.log || \
	  { echo "reset-x-fails: the bridge outputs were not reported unknown" >&2; exit 1; }
	@echo "reset-x-fails: the reset-less bridge state is caught"
