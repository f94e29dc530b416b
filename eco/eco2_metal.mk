# ============================================================================
# eco2_metal.mk : metal-only rehearsal on the routed release 1.2
# ============================================================================
# Included by the top Makefile after eco/eco2.mk. The rehearsal starts from
# release 1.2's routed DEF, which the target in ECO2M_START_TARGETS writes.

ECO2_FLOW           ?= build/eco2/flow
ECO2M_DIR           := build/eco2m
ECO2M_FLOW          := $(ECO2M_DIR)/flow
ECO2M_START         := $(ECO2_FLOW)/eco.def
ECO2M_EDITS         := eco/eco2_metal_edits.txt
ECO2M_START_TARGETS ?= eco2
ECO2M_SCRIPTS       := flow/eco2_metal.tcl flow/eco2_metal_check.tcl flow/eco2_metal_settings.tcl \
                       flow/eco2_metal_def.py
ECO2M_TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco2m eco2m-final eco2m-wiring-fails

# ----------------------------------------------------------------------------
# Pin moves, changed nets rerouted with every other net held, checks
# ----------------------------------------------------------------------------

eco2m: $(ECO2M_START_TARGETS)
	@flow/stage.sh --log $(ECO2M_FLOW)/eco2m.log --fail-on '$(PNR_REFUSED)' \
	  $(ECO2M_FLOW)/eco2m.stamp $(ECO2M_FLOW)/eco.odb $(ECO2M_FLOW)/eco.def $(ECO2M_FLOW)/eco.v \
	  $(ECO2M_FLOW)/eco2m.figures $(ECO2M_FLOW)/eco2m_compare.txt -- \
	  $(ECO2M_START) $(FLOW_COMMON) $(ECO2M_SCRIPTS) $(ECO2M_EDITS) $(PNR_HOOK_OPENS) -- \
	  env $(FLOW_ENV) FLOW_OUT=$(ECO2M_FLOW) FLOW_HOOK_OPENS=$(PNR_HOOK_OPENS) \
	    ECO2M_START=$(ECO2M_START) ECO2M_EDITS=$(ECO2M_EDITS) \
	    sh -c '$(PNR_RUN) flow/eco2_metal.tcl && $(PNR_RUN) flow/eco2_metal_check.tcl'
	@grep -E '^(eco2m|compare|MISS)' $(ECO2M_FLOW)/eco2m.log

# ----------------------------------------------------------------------------
# Final DEF and GDS
# ----------------------------------------------------------------------------

eco2m-final: eco2m
	@flow/stage.sh --log $(ECO2M_FLOW)/final.log \
	  $(ECO2M_FLOW)/final.stamp $(ECO2M_FLOW)/final.def $(ECO2M_FLOW)/final.gds -- \
	  $(ECO2M_FLOW)/eco.def flow/gds.py -- \
	  sh -c 'cp $(ECO2M_FLOW)/eco.def $(ECO2M_FLOW)/final.def && \
	    $(PYTHON_EXE) flow/gds.py --def $(ECO2M_FLOW)/final.def --top $(TOP) \
	      --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEF) --gds $(GDS_CELLS) \
	      --allow-empty "fake(ram|regfile).*" --out $(ECO2M_FLOW)/final.gds'
	@tail -n 1 $(ECO2M_FLOW)/final.log

# ----------------------------------------------------------------------------
# The wiring compare must refuse a layout in which another net moved
# ----------------------------------------------------------------------------
# The first M3 wire of a held net is shifted by one M3 track (36 nm) in a
# copy of the rehearsal's DEF, and the compare must name that net.
eco2m-wiring-fails: eco2m
	@awk -v changed=$(ECO2M_FLOW)/eco2m_changed_nets.txt \
	  'BEGIN { while ((getline name < changed) > 0) skip[name] = 1 } \
	  /^NETS / { inside = 1 } \
	  inside && $$1 == "-" { net = $$2 } \
	  inside && !done && !(net in skip) && $$1 == "NEW" && $$2 == "M3" && $$4 ~ /^[0-9]+$$/ { \
	    $$4 += 36; done = 1; print net > "$(ECO2M_FLOW)/compare_bad.net" } \
	  { print }' $(ECO2M_FLOW)/eco.def > $(ECO2M_FLOW)/compare_bad.def
	@if python3 flow/eco2_metal_def.py compare --start $(ECO2M_START) --layout $(ECO2M_FLOW)/compare_bad.def \
	    --lef $(ECO2M_TECH_LEF) --top-layer $$(awk '$$2 == "eco2m(top_layer)" { print $$3 }' flow/eco2_metal_settings.tcl) \
	    --nets $(ECO2M_FLOW)/eco2m_changed_nets.txt > $(ECO2M_FLOW)/compare_bad.txt 2>&1; then \
	  echo "eco2m-wiring-fails: the layout with a moved wire passed" >&2; exit 1; \
	fi
	@grep -F "MISS net $$(cat $(ECO2M_FLOW)/compare_bad.net): wiring differs" $(ECO2M_FLOW)/compare_bad.txt || \
	  { echo "eco2m-wiring-fails: the moved net is not named" >&2; exit 1; }
