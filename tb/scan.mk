# ============================================================================
# scan.mk : scan shift flush of the routed netlist
# ============================================================================

SCAN_DIR     := $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_NETLIST := $(FLOW_DIR)/eco.v
SCAN_CHAINS  := $(FLOW_DIR)/scan_chains.def.txt
SCAN_BAD     := tests/cases/scan_bad/defects.txt
SCAN_MODELS  := tb/models/ICGx1_ASAP7_75t_L.v \
                tb/models/fakeram_256x128.v \
                tb/models/fakeram7_256x32.v \
                tb/models/fakeregfile_128x64.v
SCAN_BENCH   := tb/scan/sre_scan_tb.sv

.PHONY: scan-shift scan-shift-fails

# ----------------------------------------------------------------------------
# One flush: cell models, vectors and probes, simulation
# ----------------------------------------------------------------------------

# $(call scan_flush,FOLDER,NETLIST,CHAINS) leaves sim.log in FOLDER and
# fails when the simulation does not end with SCAN PASS.
define scan_flush
rm -f $(1)/sim.log; \
test -n "$(SCAN_SIM)" || { echo "scan: SCAN_SIM is not set by tools/tools.mk" >&2; exit 1; }; \
test -f $(2) -a -f $(3) || { echo "scan: $(2) or $(3) is missing" >&2; exit 1; }; \
mkdir -p $(1) && \
python3 scripts/sim_cells.py --netlist $(2) --models $(PLATFORM_DIR)/verilog/stdcell \
  --skip ICGx1_ASAP7_75t_L --out $(1)/cells.v > $(1)/prepare.log && \
python3 scripts/scan_patterns.py --chains $(3) --netlist $(2) --out $(1) >> $(1)/prepare.log && \
printf '%s\n' $(1)/cells.v $(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(1)/files.f && \
{ grep '^NOTE' $(1)/prepare.log || true; } && \
{ $(SCAN_SIM) -f $(1)/files.f --top-module sre_scan_tb -I $(1) +vectors=$(1)/scan_vectors.hex \
    < /dev/null > $(1)/sim.log 2>&1 && grep -q '^SCAN PASS$$' $(1)/sim.log; }
endef

# ----------------------------------------------------------------------------
# Every chain of the routed netlist
# ----------------------------------------------------------------------------

scan-shift: scan-chains
	@start=$$SECONDS; \
	if $(call scan_flush,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_CHAINS)); then verdict=0; else verdict=1; fi; \
	if [ -f $(SCAN_DIR)/sim.log ]; then \
	  grep -E '^(chain .*(PASS|FAIL)|shift cycles|SCAN)' $(SCAN_DIR)/sim.log || tail -n 20 $(SCAN_DIR)/sim.log; \
	fi; \
	echo "scan-shift: $$((SECONDS - start)) s, log in $(SCAN_DIR)/sim.log"; \
	exit $$verdict

# ----------------------------------------------------------------------------
# Known faults must fail
# ----------------------------------------------------------------------------

# The faults of SCAN_BAD are applied to copies of the chain file and netlist.
# The target passes only when the flush fails on exactly the chains that
# hold a fault.
scan-shift-fails: scan-chains
	@mkdir -p $(SCAN_DIR)/bad
	@python3 scripts/scan_defects.py --defects $(SCAN_BAD) --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --chains-out $(SCAN_DIR)/bad/scan_chains.txt --netlist-out $(SCAN_DIR)/bad/eco.v
	@if $(call scan_flush,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/eco.v,$(SCAN_DIR)/bad/scan_chains.txt); then \
	  echo "scan-shift-fails: the faulty chains passed" >&2; exit 1; \
	fi
	@grep -q '^SCAN FAIL$$' $(SCAN_DIR)/bad/sim.log || \
	  { tail -n 20 $(SCAN_DIR)/bad/sim.log; echo "scan-shift-fails: the flush did not run" >&2; exit 1; }
	@grep -E '^chain .*FAIL$$' $(SCAN_DIR)/bad/sim.log
	@expected=$$(awk '/^(swap|bypass)/ {print $$2}' $(SCAN_BAD) | sort -nu | xargs); \
	failed=$$(awk '/^chain .*FAIL$$/ {print $$2}' $(SCAN_DIR)/bad/sim.log | sort -nu | xargs); \
	if [ "$$failed" != "$$expected" ]; then \
	  echo "scan-shift-fails: chains '$$failed' failed, '$$expected' hold the faults" >&2; exit 1; \
	fi; \
	echo "scan-shift-fails: the faulty chains $$failed fail, every other chain passes"
