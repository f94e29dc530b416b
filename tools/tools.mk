# ==========================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ==========================================================================
# Included by the top Makefile ahead of flow/flow.mk. Everything that names
# gatesyn, laypnr or eqcheck, or holds their options and messages, is here.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS      ?= 4
TOP          := sre_top

# ==========================================================================
# Design sources
# ==========================================================================
# The RTL list is the one that sign-off reads. SYNTH_PARAMS overrides top
# parameters, as NAME=VALUE words, for trial synthesis only.
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_PARAMS ?=

SYNTH_DIR    := build/synth
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v
# The constraints that synthesis reads: the layout flow's mode, whose clock
# period is the release's (constraints/sre_1ghz_flow.sdc for release 2.0)
SYNTH_SDC    ?= constraints/sre_flow.sdc

# ==========================================================================
# Layout tool
# ==========================================================================
# flow/flow.mk runs each stage script with PNR_RUN. A stage stops on the
# messages of PNR_REFUSED: a constraint that matches nothing. A hook file,
# where one is named, is sourced by the stage before its first step.
PNR_RUN        := laypnr -exit
PNR_HOOK_PLACE ?=
PNR_HOOK_CTS   ?= tools/cts_hook.tcl
PNR_HOOK_ECO   ?= tools/eco_hook.tcl
PNR_HOOK_HOLD  ?= tools/hold_hook.tcl
PNR_HOOK_OPENS ?= tools/opens_hook.tcl
PNR_REFUSED    := \[WARNING STA-0(363|364|365|366|367|368|369|471)\]|not found\.$$|does nothing

# ==========================================================================
# Synthesis
# ==========================================================================
.PHONY: synth
synth:
	@mkdir -p $(SYNTH_DIR)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json files, or RTL_FILES=...)" >&2; exit 1; }
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f.new
	@cmp -s $(SYNTH_DIR)/rtl.f.new $(SYNTH_DIR)/rtl.f || mv $(SYNTH_DIR)/rtl.f.new $(SYNTH_DIR)/rtl.f
	@rm -f $(SYNTH_DIR)/rtl.f.new
	@flow/stage.sh --log $(SYNTH_DIR)/synth.log --fail-on '\[SDC-002\]' \
	  $(SYNTH_DIR)/synth.stamp $(SYNTH_NET) $(SYNTH_DIR)/cells.rpt -- \
	  $(SYNTH_DIR)/rtl.f $(RTL_FILES) tools/synth.tcl constraints/sre_common.sdc $(SYNTH_SDC) -- \
	  env SYNTH_RTL=$(SYNTH_DIR)/rtl.f SYNTH_TOP=$(TOP) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	      SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	      PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl
	@cat $(SYNTH_DIR)/cells.rpt

# ==========================================================================
# Equivalence with the RTL
# ==========================================================================
# The synthesized netlist, and the placed one with its scan flops, port
# buffers and taps.
.PHONY: equiv equiv-place
equiv: synth
	@env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  tools/eqcheck.sh $(SYNTH_NET) $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck $(SYNTH_DIR)/rtl.f

equiv-place: place
	@env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  REMOVE_PORTS=scan_out \
	  tools/eqcheck.sh $(FLOW_DIR)/place.v $(SYNTH_DIR)/stages $(FLOW_DIR)/eqcheck $(SYNTH_DIR)/rtl.f \
	  TAPCELL_ASAP7_75t_L

# The routed netlist, with its clock trees, hold cells, fill and decap.
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
                  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
.PHONY: equiv-final
equiv-final: eco
	@env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  REMOVE_PORTS=scan_out \
	  tools/eqcheck.sh $(FLOW_DIR)/eco.v $(SYNTH_DIR)/stages $(FLOW_DIR)/eqcheck_final $(SYNTH_DIR)/rtl.f \
	  "$(PHYSICAL_CELLS)"

# The release 1.1 ECO's routed netlist against the patched RTL (eco/eco.mk)
.PHONY: eco1-equiv
eco1-equiv: eco1 eco1-synth
	@env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  REMOVE_PORTS=scan_out \
	  tools/eqcheck.sh $(ECO_FLOW)/eco.v $(ECO_SYNTH_DIR)/stages $(ECO_FLOW)/eqcheck $(ECO_SYNTH_DIR)/rtl.f \
	  "$(PHYSICAL_CELLS)"

# Release 1.0's routed netlist must differ from the patched RTL
.PHONY: eco1-equiv-fails
eco1-equiv-fails: eco eco1-synth
	@if env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) REMOVE_PORTS=scan_out \
	    tools/eqcheck.sh $(FLOW_DIR)/eco.v $(ECO_SYNTH_DIR)/stages $(ECO_FLOW)/eqcheck_bad $(ECO_SYNTH_DIR)/rtl.f \
	    "$(PHYSICAL_CELLS)" > $(ECO_FLOW)/eqcheck_bad.log 2>&1; then \
	  echo "eco1-equiv-fails: release 1.0 was proved equal to the patched RTL" >&2; exit 1; \
	fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_FLOW)/eqcheck_bad/run.log || \
	  { echo "eco1-equiv-fails: no difference reported" >&2; exit 1; }
	@grep -o 'Found difference for PO: [^ ]*' $(ECO_FLOW)/eqcheck_bad/run.log | head -n 1 | sed 's/^/eco1-equiv-fails: /'

# ==========================================================================
# Sign-off mutants that no port can tell from the design
# ==========================================================================
# Each mutant of MUTANT_PROVED is proved equal to the design over its scope
# (runs/mutants.rst). The TAP reset mutant with the scan enable free does
# differ at tdo, and mutant-equiv-fails sees the check report it.
MUTANT_DIR    := build/mutants
MUTANT_PROVED := tap_reset_held collar_enable
MUTANT_SRC    ?= .
MUTANT_FAILS  ?= tap_reset_scan
.PHONY: mutant-equiv mutant-equiv-fails
mutant-equiv:
	@failed=0; \
	for name in $(MUTANT_PROVED); do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_NET=$(SYNTH_NET) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	    MUTANT_SRC=$(MUTANT_SRC) tools/mutant_equiv.sh $$name $(MUTANT_DIR)/$$name || failed=1; \
	done; \
	test $$failed -eq 0

mutant-equiv-fails:
	@if env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MUTANT_SRC=$(MUTANT_SRC) \
	    tools/mutant_equiv.sh $(MUTANT_FAILS) $(MUTANT_DIR)/$(MUTANT_FAILS); then \
	  echo "mutant-equiv-fails: a mutant that differs at tdo was proved equal" >&2; exit 1; \
	fi
	@grep -q 'Found difference for PO: tdo' $(MUTANT_DIR)/$(MUTANT_FAILS)/eq/run.log || \
	  { echo "mutant-equiv-fails: no difference reported at tdo" >&2; exit 1; }
	@echo "mutant-equiv-fails: the difference at tdo is found"

# ==========================================================================
# Four-state simulator for the testbench
# ==========================================================================
SIM_FOUR_STATE := poppy sim

# ==========================================================================
# Scan shift flush of the routed netlist (tb/scan.mk)
# ==========================================================================
# The kit's cell models run from X without their timing blocks.
SCAN_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS)

# ==========================================================================
# BIST and reset runs on the netlist and RTL (tb/gate.mk)
# ==========================================================================
# The kit's cell models run from X without their timing blocks.
GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads $(GATE_THREADS) \
           --build-threads $(GATE_THREADS)
