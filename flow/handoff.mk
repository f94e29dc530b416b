# ==========================================================================
# handoff.mk : hand-off views of the routed block and their read-back
# ==========================================================================
# Included by the top Makefile after flow/flow.mk, whose final, bumps and
# scan-chains targets give the routed layout, the bump feed points and the
# chain trace.

HANDOFF_DIR       := build/handoff
HANDOFF_DB        := $(FLOW_DIR)/eco.odb
HANDOFF_NETLIST   := $(FLOW_DIR)/eco.v
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func bist capture shift
HANDOFF_JOBS      ?= $(THREADS)
# Model arcs against flat timing, in ps: the hold uncertainty of the clocks
HANDOFF_TOLERANCE ?= 10
HANDOFF_BAD       := tests/cases/handoff_bad
# Prefix of the mode constraints files (release 2.0: constraints/sre_1ghz)
HANDOFF_CONSTRAINTS ?= constraints/sre

HANDOFF_SESSION   := flow/handoff_libs.tcl flow/handoff_lef.tcl
HANDOFF_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_THREADS=1
HANDOFF_SPEFS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/sre_top_$(corner).spef)

.PHONY: handoff-1.0 handoff-views handoff-files handoff-check handoff-check-abstract handoff-check-gds \
        handoff-check-chains handoff-check-models handoff-fails

# Views of release 1.0; make handoff gives those of the current release
# (eco/eco_own.mk).
handoff-1.0: handoff-views
	@$(MAKE) --no-print-directory handoff-check

# ==========================================================================
# Views
# ==========================================================================
# Each session runs on one thread, HANDOFF_JOBS of them at a time.
handoff-views: final bumps scan-chains
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,log spef sdc lib check)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	@cd $(HANDOFF_DIR) && ls -1 sre_top.* spef/* sdc/* lib/* | sed 's/^/handoff: /'

handoff-files: handoff-gds handoff-netlist handoff-lef handoff-chains \
               $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-model-$(mode)-$(corner)))

# --------------------------------------------------------------------------
# GDS and netlist, as the flow wrote them
# --------------------------------------------------------------------------
.PHONY: handoff-gds handoff-netlist handoff-lef handoff-chains
handoff-gds:
	@cp -p $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/sre_top.gds

handoff-netlist:
	@cp -p $(HANDOFF_NETLIST) $(HANDOFF_DIR)/sre_top.v

# --------------------------------------------------------------------------
# Parasitics, one session a corner
# --------------------------------------------------------------------------
handoff-spef-%:
	@flow/stage.sh --log $(HANDOFF_DIR)/log/spef_$*.log \
	  $(HANDOFF_DIR)/log/spef_$*.stamp $(HANDOFF_DIR)/spef/sre_top_$*.spef -- \
	  $(HANDOFF_DB) $(HANDOFF_SESSION) flow/handoff_spef.tcl -- \
	  env $(HANDOFF_ENV) HANDOFF_CORNERS=$* HANDOFF_SPEF=$(HANDOFF_DIR)/spef/sre_top_$*.spef \
	    $(PNR_RUN) flow/handoff_spef.tcl

# --------------------------------------------------------------------------
# Constraints of each mode, resolved with every corner loaded
# --------------------------------------------------------------------------
# The written file names the slow corner's library in each driving cell,
# which is taken out so that the file reads at any corner, and repeats the
# macro derates once a corner. The models are written from a copy without
# the driving cells.
handoff-sdc-%: $(foreach corner,$(HANDOFF_CORNERS),handoff-spef-$(corner))
	@flow/stage.sh --log $(HANDOFF_DIR)/log/sdc_$*.log --fail-on '$(PNR_REFUSED)' \
	  $(HANDOFF_DIR)/log/sdc_$*.stamp $(HANDOFF_DIR)/sdc/sre_top_$*.sdc $(HANDOFF_DIR)/check/sre_top_$*.nodrive.sdc -- \
	  $(HANDOFF_DB) $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS)_$*.sdc constraints/sre_common.sdc \
	  $(HANDOFF_SESSION) flow/handoff_sdc.tcl -- \
	  sh -c 'env $(HANDOFF_ENV) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef \
	      HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS)_$*.sdc \
	      HANDOFF_SDC=$(HANDOFF_DIR)/check/sre_top_$*.written.sdc $(PNR_RUN) flow/handoff_sdc.tcl && \
	    sed "s/^\(set_driving_cell\) -library [^ ]*/\1/" $(HANDOFF_DIR)/check/sre_top_$*.written.sdc | \
	      awk "!(/^set_timing_derate / && seen[\$$0]++)" > $(HANDOFF_DIR)/sdc/sre_top_$*.sdc && \
	    sed "/^set_driving_cell /d" $(HANDOFF_DIR)/sdc/sre_top_$*.sdc > $(HANDOFF_DIR)/check/sre_top_$*.nodrive.sdc'

# --------------------------------------------------------------------------
# Liberty models, one session a mode and corner
# --------------------------------------------------------------------------
define handoff_model
handoff-model-$(1)-$(2): handoff-sdc-$(1) handoff-spef-$(2)
	@flow/stage.sh --log $(HANDOFF_DIR)/log/model_$(1)_$(2).log --fail-on '$$(PNR_REFUSED)' \
	  $(HANDOFF_DIR)/log/model_$(1)_$(2).stamp $(HANDOFF_DIR)/lib/sre_top_$(1)_$(2).lib -- \
	  $(HANDOFF_DB) $(HANDOFF_DIR)/spef/sre_top_$(2).spef $(HANDOFF_DIR)/check/sre_top_$(1).nodrive.sdc \
	  $(HANDOFF_SESSION) flow/handoff_model.tcl -- \
	  env $(HANDOFF_ENV) HANDOFF_CORNERS=$(2) HANDOFF_MODE=$(1) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/sre_top_$(2).spef \
	    HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/check/sre_top_$(1).nodrive.sdc \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/lib/sre_top_$(1)_$(2).lib \
	    $(PNR_RUN) flow/handoff_model.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner)))))

# --------------------------------------------------------------------------
# LEF abstract: the router's, with the M7 stripes and bump pins edited in
# --------------------------------------------------------------------------
handoff-lef:
	@flow/stage.sh --log $(HANDOFF_DIR)/log/lef.log \
	  $(HANDOFF_DIR)/log/lef.stamp $(HANDOFF_DIR)/sre_top.lef -- \
	  $(HANDOFF_DB) $(FLOW_DIR)/final.def flow/sre.sources.toml flow/settings.tcl \
	  flow/handoff_lef.tcl flow/handoff_abstract.tcl flow/handoff_abstract.py -- \
	  sh -c 'env $(HANDOFF_ENV) HANDOFF_RAW_LEF=$(HANDOFF_DIR)/check/sre_top.raw.lef \
	      $(PNR_RUN) flow/handoff_abstract.tcl && \
	    python3 flow/handoff_abstract.py --lef $(HANDOFF_DIR)/check/sre_top.raw.lef \
	      --def $(FLOW_DIR)/final.def --sources flow/sre.sources.toml --settings flow/settings.tcl \
	      --out $(HANDOFF_DIR)/sre_top.lef'
	@tail -n 1 $(HANDOFF_DIR)/log/lef.log

# --------------------------------------------------------------------------
# Scan chain definitions
# --------------------------------------------------------------------------
handoff-chains:
	@python3 flow/handoff_chains.py --chains $(FLOW_DIR)/scan_chains.def.txt --def $(FLOW_DIR)/final.def \
	  --out $(HANDOFF_DIR)/sre_top.chains

# ==========================================================================
# Read-back checks
# ==========================================================================
handoff-check: handoff-check-abstract handoff-check-gds handoff-check-chains handoff-check-models

# The abstract's outline, pins, M7 openings and supply pins against the DEF
handoff-check-abstract:
	@python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/sre_top.lef --def $(FLOW_DIR)/final.def \
	  --sources flow/sre.sources.toml

# The GDS's top cell, outline and pin labels against the abstract
HANDOFF_GDS_LEF ?= $(HANDOFF_DIR)/sre_top.lef
handoff-check-gds:
	@$(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF_DIR)/sre_top.gds --lef $(HANDOFF_GDS_LEF) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

# Every chain followed cell by cell through the hand-off netlist
handoff-check-chains:
	@python3 scripts/check_chains.py --chains $(HANDOFF_DIR)/sre_top.chains --netlist $(HANDOFF_DIR)/sre_top.v

# The abstract and each mode's models together in OpenROAD, and flat
# timing of the hand-off netlist, SPEF and SDC in OpenSTA. Arcs must agree
# within HANDOFF_TOLERANCE ps.
handoff-check-models:
	@python3 scripts/block_wrapper.py $(HANDOFF_DIR)/sre_top.v $(HANDOFF_DIR)/check/sre_wrap.v
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) \
	  $(foreach mode,$(HANDOFF_MODES),handoff-load-$(mode) \
	    $(foreach corner,$(HANDOFF_CORNERS),handoff-flat-$(mode)-$(corner)))
	@python3 scripts/compare_arcs.py --dir $(HANDOFF_DIR)/check --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE)

HANDOFF_LOAD_LEF ?= $(HANDOFF_DIR)/sre_top.lef
handoff-load-%:
	@env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_LEF=$(HANDOFF_LOAD_LEF) HANDOFF_MODEL_DIR=$(HANDOFF_DIR)/lib \
	  HANDOFF_WRAPPER=$(HANDOFF_DIR)/check/sre_wrap.v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/sdc/sre_top_$*.sdc HANDOFF_ARCS=$(HANDOFF_DIR)/check/model_$*.arcs \
	  openroad -no_splash -exit scripts/handoff_load.tcl > $(HANDOFF_DIR)/log/load_$*.log 2>&1 || \
	  { grep -E '^MISS|ERROR|Error' $(HANDOFF_DIR)/log/load_$*.log | head -n 20; \
	    echo "handoff-load-$*: failed, log in $(HANDOFF_DIR)/log/load_$*.log" >&2; exit 1; }
	@if grep -E '$(PNR_REFUSED)' $(HANDOFF_DIR)/log/load_$*.log; then \
	  echo "handoff-load-$*: the SDC names what the wrapper lacks" >&2; exit 1; \
	fi
	@grep '^handoff_load:' $(HANDOFF_DIR)/log/load_$*.log

# A constraint of the hand-off SDC that matches nothing fails the session.
HANDOFF_SDC_DIR   ?= $(HANDOFF_DIR)/sdc
HANDOFF_FLAT_DIR  ?= $(HANDOFF_DIR)/check
define handoff_flat
handoff-flat-$(1)-$(2):
	@env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNERS=$(2) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/sre_top.v HANDOFF_SPEF=$(HANDOFF_DIR)/spef/sre_top_$(2).spef \
	  HANDOFF_SDC=$$(HANDOFF_SDC_DIR)/sre_top_$(1).sdc HANDOFF_ARCS=$$(HANDOFF_FLAT_DIR)/flat_$(1)_$(2).arcs \
	  sta -no_splash -threads 1 -exit scripts/handoff_flat.tcl > $$(HANDOFF_FLAT_DIR)/flat_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $$(HANDOFF_FLAT_DIR)/flat_$(1)_$(2).log; \
	    echo "handoff-flat-$(1)-$(2): failed, log in $$(HANDOFF_FLAT_DIR)/flat_$(1)_$(2).log" >&2; exit 1; }
	@if grep -E '$$(PNR_REFUSED)' $$(HANDOFF_FLAT_DIR)/flat_$(1)_$(2).log; then \
	  echo "handoff-flat-$(1)-$(2): the SDC names what the netlist lacks" >&2; exit 1; \
	fi
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_flat,$(mode),$(corner)))))

# ==========================================================================
# Each check must refuse a bad view
# ==========================================================================
# The abstract loses a pin, moves another and closes the M7 stripes, two
# chains are misdefined, the SDC names a port that does not exist, and a
# model has its output arcs on the wrong clock edge.
handoff-fails:
	@mkdir -p $(HANDOFF_DIR)/bad/lib
	@sed -f $(HANDOFF_BAD)/abstract.sed $(HANDOFF_DIR)/sre_top.lef > $(HANDOFF_DIR)/bad/sre_top.lef
	@if python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/bad/sre_top.lef --def $(FLOW_DIR)/final.def \
	    --sources flow/sre.sources.toml > $(HANDOFF_DIR)/bad/check_abstract.log 2>&1; then \
	  echo "handoff-fails: the bad abstract passed check_abstract" >&2; exit 1; \
	fi
	@grep -q '^MISS' $(HANDOFF_DIR)/bad/check_abstract.log && grep '^MISS' $(HANDOFF_DIR)/bad/check_abstract.log | cut -c1-160
	@if $(MAKE) --no-print-directory handoff-check-gds HANDOFF_GDS_LEF=$(HANDOFF_DIR)/bad/sre_top.lef \
	    > $(HANDOFF_DIR)/bad/check_gds.log 2>&1; then \
	  echo "handoff-fails: the GDS matched the bad abstract" >&2; exit 1; \
	fi
	@grep -q '^MISS' $(HANDOFF_DIR)/bad/check_gds.log && grep '^MISS' $(HANDOFF_DIR)/bad/check_gds.log | cut -c1-160
	@if $(MAKE) --no-print-directory handoff-load-func HANDOFF_LOAD_LEF=$(HANDOFF_DIR)/bad/sre_top.lef \
	    > $(HANDOFF_DIR)/bad/load.log 2>&1; then \
	  echo "handoff-fails: the bad abstract loaded with the models" >&2; exit 1; \
	fi
	@grep -q '^MISS' $(HANDOFF_DIR)/bad/load.log && grep '^MISS' $(HANDOFF_DIR)/bad/load.log | sort -u
	@sed -f $(HANDOFF_BAD)/chains.sed $(HANDOFF_DIR)/sre_top.chains > $(HANDOFF_DIR)/bad/sre_top.chains
	@if python3 scripts/check_chains.py --chains $(HANDOFF_DIR)/bad/sre_top.chains \
	    --netlist $(HANDOFF_DIR)/sre_top.v > $(HANDOFF_DIR)/bad/check_chains.log 2>&1; then \
	  echo "handoff-fails: the bad chain definitions passed" >&2; exit 1; \
	fi
	@grep -q '^MISS' $(HANDOFF_DIR)/bad/check_chains.log && grep '^MISS' $(HANDOFF_DIR)/bad/check_chains.log | cut -c1-160
	@mkdir -p $(HANDOFF_DIR)/bad/sdc
	@sed -f $(HANDOFF_BAD)/sdc.sed $(HANDOFF_DIR)/sdc/sre_top_func.sdc > $(HANDOFF_DIR)/bad/sdc/sre_top_func.sdc
	@if $(MAKE) --no-print-directory handoff-flat-func-typical HANDOFF_SDC_DIR=$(HANDOFF_DIR)/bad/sdc \
	    HANDOFF_FLAT_DIR=$(HANDOFF_DIR)/bad > $(HANDOFF_DIR)/bad/flat.log 2>&1; then \
	  echo "handoff-fails: the bad SDC read without a fault" >&2; exit 1; \
	fi
	@grep -E '$(PNR_REFUSED)' $(HANDOFF_DIR)/bad/flat_func_typical.log > $(HANDOFF_DIR)/bad/sdc_refused.log && \
	  sort -u $(HANDOFF_DIR)/bad/sdc_refused.log | head -n 5
	@cp -p $(HANDOFF_DIR)/lib/sre_top_func_*.lib $(HANDOFF_DIR)/bad/lib/
	@sed -f $(HANDOFF_BAD)/model.sed $(HANDOFF_DIR)/lib/sre_top_func_typical.lib \
	  > $(HANDOFF_DIR)/bad/lib/sre_top_func_typical.lib
	@cp -p $(HANDOFF_DIR)/check/flat_func_*.arcs $(HANDOFF_DIR)/bad/
	@env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=func HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_LEF=$(HANDOFF_DIR)/sre_top.lef HANDOFF_MODEL_DIR=$(HANDOFF_DIR)/bad/lib \
	  HANDOFF_WRAPPER=$(HANDOFF_DIR)/check/sre_wrap.v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/sdc/sre_top_func.sdc HANDOFF_ARCS=$(HANDOFF_DIR)/bad/model_func.arcs \
	  openroad -no_splash -exit scripts/handoff_load.tcl > $(HANDOFF_DIR)/bad/load_model.log 2>&1
	@if python3 scripts/compare_arcs.py --dir $(HANDOFF_DIR)/bad --modes func --corners $(HANDOFF_CORNERS) \
	    --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_DIR)/bad/compare.log 2>&1; then \
	  echo "handoff-fails: the bad model agreed with flat timing" >&2; exit 1; \
	fi
	@grep -q '^MISS' $(HANDOFF_DIR)/bad/compare.log && grep '^MISS' $(HANDOFF_DIR)/bad/compare.log | cut -c1-160
	@echo "handoff-fails: the bad abstract, chains, SDC and model are refused"
