# ============================================================================
# eco3.mk : release 1.3, functional ECO on the routed release 1.2 (the
# bridge's core-reset fault, DR-5, and revision 3)
# ============================================================================
# Included by the top Makefile after eco/eco2.mk. The patches of releases
# 1.1 and 1.2 are applied first, then release 1.3's, to a copy of release
# 1.0's sources.

ECO3_DIR      := build/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_PATCHES  := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)

.PHONY: eco3-src eco3-synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco3-src:
	@flow/stage.sh --log $(ECO3_DIR)/src.log $(ECO3_DIR)/src.stamp $(ECO3_SRC)/rtl $(ECO3_SRC)/tb -- \
	  $(ECO_BASE) $(ECO3_PATCHES) -- \
	  sh -c 'rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC) && cp -r $(ECO_BASE) $(ECO3_SRC) && \
	    for patch in $(ECO3_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference of the ECO's equivalence and
# the source of the cells that the ECO stage takes
# ----------------------------------------------------------------------------

ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

eco3-synth: eco3-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)"

# ----------------------------------------------------------------------------
# Bridge fix and revision 3 on the routed release 1.2
# ----------------------------------------------------------------------------

ECO3_FLOW := $(ECO3_DIR)/flow

# The bridge registers whose input cones the RTL patch changes, and the new
# reset synchronizers, which the stage takes whole from the synthesis
ECO3_REGISTERS := u_bridge.state_q[0] u_bridge.state_q[1] u_bridge.state_q[2] u_bridge.request_q \
                  u_bridge.u_ack_sync.meta u_bridge.u_ack_sync.q u_bridge.u_ready_sync.meta \
                  u_bridge.u_ready_sync.q u_bridge.u_capture_gate.u_icg:ENA \
                  $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_bridge.reg_wdata[$(bit)]) \
                  u_bridge.u_request_sync.meta u_bridge.u_request_sync.q u_bridge.ack_q
ECO3_NEW       := u_bridge.u_core_hreset. u_bridge.u_fabric_creset.

.PHONY: eco3 eco3-final
$(ECO3_FLOW)/cones.tcl: eco3-synth
	@flow/stage.sh --log $(ECO3_FLOW)/cones.log $(ECO3_FLOW)/cones.stamp $(ECO3_FLOW)/cones.tcl -- \
	  $(ECO3_SYNTH_DIR)/$(TOP).v flow/eco3_cones.py -- \
	  python3 flow/eco3_cones.py --netlist $(ECO3_SYNTH_DIR)/$(TOP).v --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	    --keep u_revision. $(foreach prefix,$(ECO3_NEW),--new $(prefix)) $(foreach register,$(ECO3_REGISTERS),--register '$(register)') \
	    --out $(ECO3_FLOW)/cones.tcl
	@tail -n 1 $(ECO3_FLOW)/cones.log

eco3: $(ECO3_FLOW)/cones.tcl eco2
	@flow/stage.sh --log $(ECO3_FLOW)/eco3.log --fail-on '$(PNR_REFUSED)' \
	  $(ECO3_FLOW)/eco3.stamp $(ECO3_FLOW)/eco.odb $(ECO3_FLOW)/eco.def $(ECO3_FLOW)/eco.v \
	  $(ECO3_FLOW)/eco3.figures $(ECO3_FLOW)/eco3_removed.txt $(ECO3_FLOW)/eco3_nets.txt -- \
	  $(ECO2_FLOW)/eco.odb $(ECO2_FLOW)/eco.def $(ECO3_FLOW)/cones.tcl $(FLOW_COMMON) $(SHIFT_SDC) \
	  flow/eco3.tcl flow/eco3_shift.tcl flow/eco3_report.tcl flow/eco3_settings.tcl flow/eco_nets.py \
	  flow/spares_kept.py $(PNR_HOOK_HOLD) -- \
	  sh -c 'env $(FLOW_ENV) FLOW_OUT=$(ECO3_FLOW) ECO3_START=$(ECO2_FLOW)/eco.odb ECO3_CONES=$(ECO3_FLOW)/cones.tcl \
	      $(PNR_RUN) flow/eco3.tcl && \
	    env $(FLOW_ENV) FLOW_OUT=$(ECO3_FLOW) $(PNR_RUN) flow/eco3_shift.tcl && \
	    env $(FLOW_ENV) FLOW_OUT=$(ECO3_FLOW) $(PNR_RUN) flow/eco3_report.tcl && \
	    python3 flow/eco_nets.py --start $(ECO2_FLOW)/eco.def --final $(ECO3_FLOW)/eco.def --label eco3 \
	      --list $(ECO3_FLOW)/eco3_nets.txt && \
	    python3 flow/spares_kept.py --start $(ECO2_FLOW)/eco.def --final $(ECO3_FLOW)/eco.def --label eco3'
	@grep '^eco3' $(ECO3_FLOW)/eco3.log

eco3-final: eco3
	@flow/stage.sh --log $(ECO3_FLOW)/final.log \
	  $(ECO3_FLOW)/final.stamp $(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.gds -- \
	  $(ECO3_FLOW)/eco.def flow/gds.py -- \
	  sh -c 'cp $(ECO3_FLOW)/eco.def $(ECO3_FLOW)/final.def && \
	    $(PYTHON_EXE) flow/gds.py --def $(ECO3_FLOW)/final.def --top $(TOP) \
	      --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEF) --gds $(GDS_CELLS) \
	      --allow-empty "fake(ram|regfile).*" --out $(ECO3_FLOW)/final.gds'
	@tail -n 1 $(ECO3_FLOW)/final.log

# ----------------------------------------------------------------------------
# Spare cells left as they were
# ----------------------------------------------------------------------------

# The spare check must see one spare flop moved and one spare input cut
# from its tie in a copy of release 1.2's layout.
SPARES_KEPT_BAD := tests/cases/spares_used/changes.sed

.PHONY: spares-kept-fails
spares-kept-fails:
	@mkdir -p $(ECO3_DIR)/spares_kept
	@test -f $(ECO2_FLOW)/final.def || { echo "spares-kept-fails: $(ECO2_FLOW)/final.def is missing" >&2; exit 1; }
	@sed -f $(SPARES_KEPT_BAD) $(ECO2_FLOW)/final.def > $(ECO3_DIR)/spares_kept/changed.def
	@if python3 flow/spares_kept.py --start $(ECO2_FLOW)/final.def --final $(ECO3_DIR)/spares_kept/changed.def \
	    > $(ECO3_DIR)/spares_kept/changed.log 2>&1; then \
	  echo "spares-kept-fails: the changed spares passed" >&2; exit 1; \
	fi
	@log=$(ECO3_DIR)/spares_kept/changed.log; \
	grep -q '^MISS spare_0_dff was' $$log && grep -q '^MISS spare_1_buf/A was on spare_1_tie_lo, now on no net' $$log && \
	  test $$(grep -c '^MISS' $$log) -eq 2 || \
	  { cat $$log; echo "spares-kept-fails: the changed spares were not reported as expected" >&2; exit 1; }
	@grep '^MISS' $(ECO3_DIR)/spares_kept/changed.log | sed 's/^/spares-kept-fails: /'
