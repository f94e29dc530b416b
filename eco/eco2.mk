# ============================================================================
# eco2.mk : release 1.2 ECO on the routed release 1.1 (spare cells and the
# metal-programmable revision field)
# ============================================================================
# Included by the top Makefile after eco/eco.mk. The patches of release 1.1
# are applied first, then release 1.2's, to a copy of release 1.0's sources.

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch

# The revision field is a file of its own
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)

.PHONY: eco2-src eco2-synth eco2m-src eco2m-synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco2-src:
	@flow/stage.sh --log $(ECO2_DIR)/src.log $(ECO2_DIR)/src.stamp $(ECO2_SRC)/rtl $(ECO2_SRC)/tb -- \
	  $(ECO_BASE) $(ECO2_PATCHES) -- \
	  sh -c 'rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r $(ECO_BASE) $(ECO2_SRC) && \
	    for patch in $(ECO2_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL: the reference of the ECO's equivalence and
# the source of the cones that the ECO stage copies
# ----------------------------------------------------------------------------

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# ----------------------------------------------------------------------------
# Spares and revision field on the routed release 1.1
# ----------------------------------------------------------------------------

ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
             asap7sc7p5t_28_R_1x_220121a.lef)

# IDCODE's version field and the ID register's low bits: the registers
# whose data input cones the stage copies from the patched synthesis
ECO2_REGISTERS := u_tap.dr_q[28] u_tap.dr_q[29] u_tap.dr_q[30] u_tap.dr_q[31] \
                  u_regs.reg_rdata[0] u_regs.reg_rdata[1] u_regs.reg_rdata[2] u_regs.reg_rdata[3]

.PHONY: eco2 eco2-final
$(ECO2_FLOW)/cones.tcl: eco2-synth
	@flow/stage.sh --log $(ECO2_FLOW)/cones.log $(ECO2_FLOW)/cones.stamp $(ECO2_FLOW)/cones.tcl -- \
	  $(ECO2_SYNTH_DIR)/$(TOP).v flow/eco2_cones.py -- \
	  python3 flow/eco2_cones.py --netlist $(ECO2_SYNTH_DIR)/$(TOP).v --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	    --ties u_revision. $(foreach register,$(ECO2_REGISTERS),--register '$(register)') --out $(ECO2_FLOW)/cones.tcl
	@tail -n 1 $(ECO2_FLOW)/cones.log

$(ECO2_FLOW)/spares.tcl: eco1
	@flow/stage.sh --log $(ECO2_FLOW)/spares.log $(ECO2_FLOW)/spares.stamp $(ECO2_FLOW)/spares.tcl -- \
	  $(ECO_FLOW)/eco.def flow/eco2_spares.py -- \
	  python3 flow/eco2_spares.py --def $(ECO_FLOW)/eco.def $(addprefix --lef ,$(ECO2_LEFS)) \
	    --out $(ECO2_FLOW)/spares.tcl
	@tail -n 1 $(ECO2_FLOW)/spares.log

eco2: $(ECO2_FLOW)/cones.tcl $(ECO2_FLOW)/spares.tcl
	@flow/stage.sh --log $(ECO2_FLOW)/eco2.log --fail-on '$(PNR_REFUSED)' \
	  $(ECO2_FLOW)/eco2.stamp $(ECO2_FLOW)/eco.odb $(ECO2_FLOW)/eco.def $(ECO2_FLOW)/eco.v \
	  $(ECO2_FLOW)/eco2.figures $(ECO2_FLOW)/eco2_removed.txt $(ECO2_FLOW)/eco2_nets.txt -- \
	  $(ECO_FLOW)/eco.odb $(ECO2_FLOW)/cones.tcl $(ECO2_FLOW)/spares.tcl $(FLOW_COMMON) $(SHIFT_SDC) \
	  flow/eco2.tcl flow/eco2_shift.tcl flow/eco2_report.tcl flow/eco2_settings.tcl flow/eco_nets.py $(PNR_HOOK_HOLD) -- \
	  sh -c 'env $(FLOW_ENV) FLOW_OUT=$(ECO2_FLOW) ECO2_START=$(ECO_FLOW)/eco.odb ECO2_CONES=$(ECO2_FLOW)/cones.tcl \
	      ECO2_SPARES=$(ECO2_FLOW)/spares.tcl $(PNR_RUN) flow/eco2.tcl && \
	    env $(FLOW_ENV) FLOW_OUT=$(ECO2_FLOW) $(PNR_RUN) flow/eco2_shift.tcl && \
	    env $(FLOW_ENV) FLOW_OUT=$(ECO2_FLOW) $(PNR_RUN) flow/eco2_report.tcl && \
	    python3 flow/eco_nets.py --start $(ECO_FLOW)/eco.def --final $(ECO2_FLOW)/eco.def --label eco2 \
	      --list $(ECO2_FLOW)/eco2_nets.txt'
	@grep '^eco2' $(ECO2_FLOW)/eco2.log

eco2-final: eco2
	@flow/stage.sh --log $(ECO2_FLOW)/final.log \
	  $(ECO2_FLOW)/final.stamp $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.gds -- \
	  $(ECO2_FLOW)/eco.def flow/gds.py -- \
	  sh -c 'cp $(ECO2_FLOW)/eco.def $(ECO2_FLOW)/final.def && \
	    $(PYTHON_EXE) flow/gds.py --def $(ECO2_FLOW)/final.def --top $(TOP) \
	      --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEF) --gds $(GDS_CELLS) \
	      --allow-empty "fake(ram|regfile).*" --out $(ECO2_FLOW)/final.gds'
	@tail -n 1 $(ECO2_FLOW)/final.log

# ----------------------------------------------------------------------------
# Metal-only rehearsal: revision 3 in its own copy, with its own synthesis as
# the reference of its equivalence
# ----------------------------------------------------------------------------

ECO2M_DIR       := build/eco2m
ECO2M_SRC       := $(ECO2M_DIR)/src
ECO2M_PATCHES   := $(ECO2_PATCHES) eco/eco2_metal_rtl.patch eco/eco2_metal_tb.patch
ECO2M_RTL_FILES  = $(addprefix $(ECO2M_SRC)/,$(RTL_FILES) rtl/sre_revision.sv)
ECO2M_SYNTH_DIR := $(ECO2M_DIR)/synth

eco2m-src:
	@flow/stage.sh --log $(ECO2M_DIR)/src.log $(ECO2M_DIR)/src.stamp $(ECO2M_SRC)/rtl $(ECO2M_SRC)/tb -- \
	  $(ECO_BASE) $(ECO2M_PATCHES) -- \
	  sh -c 'rm -rf $(ECO2M_SRC) && mkdir -p $(ECO2M_SRC) && cp -r $(ECO_BASE) $(ECO2M_SRC) && \
	    for patch in $(ECO2M_PATCHES); do \
	      echo "applying $$patch"; patch -s -p1 -d $(ECO2M_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    done'

eco2m-synth: eco2m-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2M_SYNTH_DIR) RTL_FILES="$(ECO2M_RTL_FILES)"
