# ============================================================================
# rel2_release.mk : own checks and hand-off of the release 2.0 layout
# ============================================================================

REL2_OWN_DIR     := $(REL2_DIR)/own
REL2_OWN_FLOW    := $(REL2_OWN_DIR)/flow
REL2_GATE_SRC    := $(REL2_OWN_DIR)/gate_src
REL2_HANDOFF_DIR := $(REL2_DIR)/handoff
REL2_PERIOD      := 1.0

# The layout and sources under test. A trial on another release's layout
# sets these on the command line.
REL2_LAYOUT_FLOW    ?= $(REL2_FLOW)
REL2_LAYOUT_SYNTH   ?= $(REL2_SYNTH_DIR)
REL2_LAYOUT_SRC     ?= $(REL2_SRC)
REL2_LAYOUT_DESIGN  ?= design_rel2.json
REL2_LAYOUT_TARGETS ?= rel2-final rel2-synth
REL2_SRC_TARGET     ?= rel2-src
REL2_LAYOUT_FILES   ?= final.def final.gds eco.odb eco.v eco.spef $(addsuffix .def,$(HOLD_STAGES))
REL2_HOLD_STAGES    ?= $(foreach stage,$(HOLD_STAGES),$(stage)=$(REL2_OWN_FLOW)/$(stage).def)
REL2_IDCODE         ?= 8C5E_0001
REL2_ID             ?= 5352_4508

.PHONY: rel2-own-layout rel2-gate-src signoff-own-rel2 rel2-reset-x rel2-own-reset-x rel2-reset-x-fails \
        rel2-unscanned-fails handoff-2.0 handoff-rel2 handoff-views-rel2 handoff-tap-rel2 handoff-bist-rel2 handoff-check-rel2 \
        handoff-check-bist-rel2 handoff-tap-fails-rel2 handoff-rel2-chains-fails handoff-fails-rel2 \
        rel2-macro-inputs rel2-macro-inputs-fails

# ----------------------------------------------------------------------------
# Layout and patched sources
# ----------------------------------------------------------------------------

# The base checks write their reports beside the layout, so they run on
# links to it in a folder of their own.
rel2-own-layout: $(REL2_LAYOUT_TARGETS)
	@mkdir -p $(REL2_OWN_FLOW)
	@for file in $(REL2_LAYOUT_FILES); do \
	  test -f $(REL2_LAYOUT_FLOW)/$$file || { echo "rel2-own-layout: $(REL2_LAYOUT_FLOW)/$$file is missing" >&2; exit 1; }; \
	  ln -sfn $(abspath $(REL2_LAYOUT_FLOW))/$$file $(REL2_OWN_FLOW)/$$file; \
	done
	@for file in $(TOP).v cells.rpt; do \
	  test -f $(REL2_LAYOUT_SYNTH)/$$file || { echo "rel2-own-layout: $(REL2_LAYOUT_SYNTH)/$$file is missing" >&2; exit 1; }; \
	done

# The reset bench runs its own clock at 1.111 ns, so its copy takes the
# period of this release and its revision values. The copy is refused
# unless both half periods and both values are found in it.
REL2_RESET_X_BENCH := $(REL2_GATE_SRC)/tb/gate/sre_reset_x_tb.sv
REL2_HALF_PERIOD   := $(shell awk 'BEGIN { printf "%.3f", $(REL2_PERIOD) / 2 }')

# Release 2.0's bench starts tck at 3.463 ns. A trial's bench with release
# 1.3's start of 3.337 ns, whose tck edges at 1.0 ns lie inside the TAP
# edge guard, is given release 2.0's start and nothing else.
REL2_GATE_BENCH     := $(REL2_GATE_SRC)/tb/sre_tb.sv
REL2_GATE_TCK_START := 3.463ns

rel2-gate-src: $(REL2_SRC_TARGET)
	@flow/stage.sh --log $(REL2_OWN_DIR)/gate_src.log $(REL2_OWN_DIR)/gate_src.stamp $(REL2_GATE_SRC)/tb/gate -- \
	  $(REL2_LAYOUT_SRC)/tb/gate $(ECO_GATE_PATCH) -- \
	  sh -c 'rm -rf $(REL2_GATE_SRC) && mkdir -p $(REL2_GATE_SRC)/tb && cp -r $(REL2_LAYOUT_SRC)/tb/gate $(REL2_GATE_SRC)/tb && \
	    patch -s -p1 -d $(REL2_GATE_SRC) --no-backup-if-mismatch < $(ECO_GATE_PATCH)'
	@sed -e "s/^\( *localparam bit \[31:0\] ID_VALUE *= 32'h\)[0-9A-Fa-f_]*;/\1$(REL2_ID);/" \
	     -e "s/^\( *localparam bit \[31:0\] IDCODE_VALUE *= 32'h\)[0-9A-Fa-f_]*;/\1$(REL2_IDCODE);/" \
	     -e 's/^\( *\)#(0\.55[56]ns);$$/\1#($(REL2_HALF_PERIOD)ns);/' \
	     $(REL2_LAYOUT_SRC)/tb/gate/sre_reset_x_tb.sv > $(REL2_RESET_X_BENCH)
	@test $$(grep -c '^ *#($(REL2_HALF_PERIOD)ns);$$' $(REL2_RESET_X_BENCH)) -eq 2 && \
	  grep -q "ID_VALUE *= 32'h$(REL2_ID);" $(REL2_RESET_X_BENCH) && \
	  grep -q "IDCODE_VALUE *= 32'h$(REL2_IDCODE);" $(REL2_RESET_X_BENCH) || \
	  { echo "rel2-gate-src: the reset bench's clock or revision values were not found" >&2; exit 1; }
	@sed 's/^\( *\)#(3\.337ns);$$/\1#($(REL2_GATE_TCK_START));/' $(REL2_LAYOUT_SRC)/tb/sre_tb.sv > $(REL2_GATE_BENCH)
	@test $$(grep -c '^ *#($(REL2_GATE_TCK_START));$$' $(REL2_GATE_BENCH)) -eq 1 && \
	  test $$(diff $(REL2_LAYOUT_SRC)/tb/sre_tb.sv $(REL2_GATE_BENCH) | grep -c '^[<>]') -le 2 || \
	  { echo "rel2-gate-src: the bench's tck start was not found once" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Own checks on the release 2.0 layout
# ----------------------------------------------------------------------------

# Release 1.3's runs and targets at 1.0 ns. The RTL runs take the tie
# cells' behavioural models with the RTL.
REL2_OWN_RTL   = $(call design_files,$(REL2_LAYOUT_DESIGN)) $(addprefix $(REL2_LAYOUT_SRC)/,$(ECO2_TIE_MODELS))
REL2_RTL_ROOT  = $(patsubst %/rtl/,%,$(dir $(firstword $(call design_files,$(REL2_LAYOUT_DESIGN)))))
REL2_OWN_VARS  = BUILD=$(REL2_OWN_DIR) FLOW_DIR=$(REL2_OWN_FLOW) SYNTH_DIR=$(REL2_LAYOUT_SYNTH) \
                 BENCH_PERIOD=$(REL2_PERIOD) CLOCK_SDC=constraints/sre_1ghz_func.sdc \
                 BENCH_RTL="$(REL2_OWN_RTL)" \
                 BENCH_MODELS="$(addprefix $(REL2_LAYOUT_SRC)/,$(BENCH_MODELS))" \
                 BENCH_SOURCES="$(addprefix $(REL2_LAYOUT_SRC)/,$(filter-out tb/sre_tb.sv,$(BENCH_SOURCES))) \
                                $(REL2_GATE_BENCH)" \
                 RESET_X_SOURCES="$(addprefix $(REL2_LAYOUT_SRC)/,tb/sre_ahb_master.sv tb/sre_tap_master.sv) \
                                  $(REL2_RESET_X_BENCH)" \
                 RESET_X_BAD_ROOT=$(REL2_OWN_DIR)/gate/reset_x_bad/$(REL2_RTL_ROOT) \
                 GATE_MONITOR="$(addprefix $(REL2_GATE_SRC)/,$(GATE_MONITOR))" \
                 GATE_BIST_RUNS="$(ECO_GATE_BIST_RUNS)" GATE_MACRO_RUNS="$(ECO_GATE_MACRO_RUNS)" \
                 GATE_LAYOUT= CLOCK_LAYOUT= \
                 GATE_TABLE=$(REL2_GATE_SRC)/tb/gate/bist_table.py \
                 GATE_TABLE_ARGS="--tap-only $(REL2_OWN_DIR)/gate/bist" \
                 LAYOUT_UNSCANNED='$(ECO3_UNSCANNED)' \
                 HOLD_STAGE_DEFS="$(REL2_HOLD_STAGES)"

# A full flow adds to release 1.3's list the failing case of clock-ports
# that release 1.0 ran on its own routed database
REL2_OWN_TARGETS ?= $(ECO_OWN_TARGETS) clock-ports-unrun-fails

signoff-own-rel2: rel2-own-layout rel2-gate-src
	@rm -f $(REL2_OWN_FLOW)/clock_ports_bad.rpt
	@status=0; \
	$(MAKE) --no-print-directory -k $(REL2_OWN_VARS) -o final -o eco $(REL2_OWN_TARGETS) || status=1; \
	if [[ " $(REL2_OWN_TARGETS) " == *" clock-ports-fails "* ]] && \
	   ! grep -q '^MISS' $(REL2_OWN_FLOW)/clock_ports_bad.rpt 2> /dev/null; then \
	  echo "signoff-own-rel2: clock-ports-fails left no misses in $(REL2_OWN_FLOW)/clock_ports_bad.rpt" >&2; \
	  status=1; \
	fi; \
	$(MAKE) --no-print-directory -k rel2-unscanned-fails rel2-spare-reach || status=1; \
	exit $$status

# The reset bench at 1.0 ns on the RTL and the routed netlist. The bench's
# own target of that name takes these runs as a prerequisite.
rel2-reset-x: rel2-own-reset-x

rel2-own-reset-x: rel2-own-layout rel2-gate-src
	@$(MAKE) --no-print-directory $(REL2_OWN_VARS) reset-x

rel2-reset-x-fails: rel2-gate-src
	@$(MAKE) --no-print-directory $(REL2_OWN_VARS) reset-x-fails

# Without the listing of release 1.3, the check must name the bridge's
# four reset synchronizer flops and nothing else
rel2-unscanned-fails: rel2-own-layout
	@mkdir -p $(REL2_OWN_FLOW)/bad
	@if python3 scripts/check_layout.py --def $(REL2_OWN_FLOW)/final.def > $(REL2_OWN_FLOW)/bad/unscanned.log 2>&1; then \
	  echo "rel2-unscanned-fails: the bridge's synchronizers passed without their listing" >&2; exit 1; \
	fi
	@grep -q '^MISS unscanned: 4 flops are outside the chains and not listed, such as u_bridge\.u_' \
	    $(REL2_OWN_FLOW)/bad/unscanned.log && \
	  test $$(grep -c '^MISS' $(REL2_OWN_FLOW)/bad/unscanned.log) -eq 1 || \
	  { cat $(REL2_OWN_FLOW)/bad/unscanned.log; \
	    echo "rel2-unscanned-fails: the synchronizers were not reported alone" >&2; exit 1; }
	@grep '^MISS' $(REL2_OWN_FLOW)/bad/unscanned.log | sed 's/^/rel2-unscanned-fails: /'

# ----------------------------------------------------------------------------
# Setup of the macro inputs at SS
# ----------------------------------------------------------------------------

# The worst input pin of each macro in the modes that time the macros'
# inputs, with the mode's late cell-check derate on its setup check. The
# flow's extraction is read unless REL2_MACRO_SPEF names sign-off's.
REL2_MACRO_DIR   := $(REL2_OWN_DIR)/macro_inputs
REL2_MACRO_SPEF  ?= $(REL2_LAYOUT_FLOW)/eco.spef
REL2_MACRO_MODES := func bist
REL2_MACRO_TIGHT := tests/cases/rel2_macro_tight

# $(call rel2_macro_run,FOLDER,SDC_PREFIX,MODE) times one mode at SS
define rel2_macro_run
env PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NETLIST=$(REL2_LAYOUT_FLOW)/eco.v MACRO_SPEF=$(REL2_MACRO_SPEF) \
  MACRO_SDC=$(2)_$(3).sdc MACRO_MODE=$(3) MACRO_OUT=$(1)/$(3).rpt \
  sta -no_splash -threads 1 -exit scripts/macro_inputs.tcl > $(1)/$(3).log 2>&1
endef

rel2-macro-inputs: rel2-own-layout
	@mkdir -p $(REL2_MACRO_DIR)
	@status=0; \
	for mode in $(REL2_MACRO_MODES); do \
	  $(call rel2_macro_run,$(REL2_MACRO_DIR),constraints/sre_1ghz,$$mode) & \
	done; \
	for mode in $(REL2_MACRO_MODES); do wait -n || status=1; done; \
	head -n 1 $(REL2_MACRO_DIR)/$(firstword $(REL2_MACRO_MODES)).rpt 2> /dev/null; \
	for mode in $(REL2_MACRO_MODES); do \
	  tail -n +2 $(REL2_MACRO_DIR)/$$mode.rpt 2> /dev/null; \
	  grep -q '^macro_inputs: ' $(REL2_MACRO_DIR)/$$mode.log || \
	    { tail -n 5 $(REL2_MACRO_DIR)/$$mode.log; echo "rel2-macro-inputs: $$mode was not timed" >&2; status=1; }; \
	done; \
	grep -h '^macro_inputs: ' $(addprefix $(REL2_MACRO_DIR)/,$(addsuffix .log,$(REL2_MACRO_MODES))); \
	exit $$status

# A functional mode file whose macro check derate is 20 must put every
# macro over its budget
rel2-macro-inputs-fails: rel2-own-layout
	@mkdir -p $(REL2_MACRO_DIR)/bad
	@if $(call rel2_macro_run,$(REL2_MACRO_DIR)/bad,$(REL2_MACRO_TIGHT)/sre_tight,func); then \
	  echo "rel2-macro-inputs-fails: the tight budget passed" >&2; exit 1; \
	fi
	@test $$(grep -c '^MISS func .*: .* misses its setup budget by ' $(REL2_MACRO_DIR)/bad/func.rpt) -eq 12 || \
	  { tail -n 5 $(REL2_MACRO_DIR)/bad/func.log; \
	    echo "rel2-macro-inputs-fails: not every macro was reported over its budget" >&2; exit 1; }
	@grep -h '^macro_inputs: ' $(REL2_MACRO_DIR)/bad/func.log | sed 's/^/rel2-macro-inputs-fails: /'

# ----------------------------------------------------------------------------
# Hand-off views of the release 2.0 database
# ----------------------------------------------------------------------------

REL2_HANDOFF_VARS = BUILD=$(REL2_OWN_DIR) FLOW_DIR=$(REL2_OWN_FLOW) SYNTH_DIR=$(REL2_LAYOUT_SYNTH) \
                    HANDOFF_DIR=$(REL2_HANDOFF_DIR) HANDOFF_CONSTRAINTS=constraints/sre_1ghz

# The chains are new, so the definitions are followed through the
# release's own scan-inserted netlist, as the flow wrote it
REL2_CHAINS_CHECK = python3 scripts/check_chains.py --chains $(REL2_HANDOFF_DIR)/sre_top.chains \
                    --netlist $(REL2_LAYOUT_FLOW)/eco.v

# The revision ties of a netlist built from RTL keep their instance names
# but not their nets' names, so the list reads each bit from its tie
REL2_TAP_ARGS    ?= --revision-tie u_revision.u_bit_
REL2_TAP_LIST     = python3 flow/handoff_tap.py --rtl $(REL2_LAYOUT_SRC)/rtl/sre_tap.sv $(REL2_TAP_ARGS)
REL2_TAP_COMPARE  = $(REL2_TAP_LIST) --netlist $(REL2_HANDOFF_DIR)/sre_top.v --check $(REL2_IDCODE)

handoff: handoff-rel2
handoff-2.0: handoff-rel2

handoff-rel2: handoff-views-rel2
	@$(MAKE) --no-print-directory handoff-check-rel2

handoff-views-rel2: rel2-own-layout rel2-gate-src
	@$(MAKE) --no-print-directory $(REL2_HANDOFF_VARS) -o final -o bumps handoff-views
	@$(MAKE) --no-print-directory handoff-tap-rel2 handoff-bist-rel2

handoff-tap-rel2:
	@$(REL2_TAP_LIST) --netlist $(REL2_HANDOFF_DIR)/sre_top.v --out $(REL2_HANDOFF_DIR)/sre_top.tap

# The gate-level BIST results are those of signoff-own-rel2, run again when
# they are missing or older than the routed netlist. Every run must have
# been made at the release's period.
REL2_BIST_TABLE := $(REL2_OWN_DIR)/gate/bist_table.txt
REL2_BIST_LOGS   = $(wildcard $(REL2_OWN_DIR)/gate/bist/test=*.log $(REL2_OWN_DIR)/gate/bist_macros/test=*.log)
REL2_BIST_VIEW  := $(REL2_HANDOFF_DIR)/sre_top.bist
REL2_BIST_CHECK := handoff-check-bist-rel2

handoff-bist-rel2: rel2-own-layout rel2-gate-src
	@if [ ! $(REL2_BIST_TABLE) -nt $(REL2_LAYOUT_FLOW)/eco.v ]; then \
	  $(MAKE) --no-print-directory $(REL2_OWN_VARS) gate-bist-table > $(REL2_OWN_DIR)/bist_table.log 2>&1 || \
	    { tail -n 20 $(REL2_OWN_DIR)/bist_table.log; echo "handoff-bist-rel2: the BIST runs failed" >&2; exit 1; }; \
	fi
	@$(MAKE) --no-print-directory handoff-bist-file-rel2

.PHONY: handoff-bist-file-rel2
handoff-bist-file-rel2:
	@period=$$(printf '%.3f' $(REL2_PERIOD)); \
	runs=$$(echo $(REL2_BIST_LOGS) | wc -w); \
	timed=$$(grep -l "^bench: test .*, core period $$period ns$$" $(REL2_BIST_LOGS) | wc -l); \
	test $$runs -gt 0 -a $$timed -eq $$runs || \
	  { echo "handoff-bist-rel2: $$timed of $$runs BIST runs at a core period of $$period ns" >&2; exit 1; }; \
	{ echo "# sre_top.bist : gate-level BIST results of the routed block sre_top"; \
	  echo "# Written by rel2/rel2_release.mk from the table of tb/gate/bist_table.py, netlist $(REL2_LAYOUT_FLOW)/eco.v."; \
	  echo "# $$runs runs at a core period of $$period ns, with zero delay and no SDF."; \
	  echo "#"; \
	  cat $(REL2_BIST_TABLE); } > $(REL2_BIST_VIEW)
	@echo "handoff-bist-rel2: $(REL2_BIST_VIEW) written"

handoff-check-rel2:
	@status=0; \
	$(MAKE) --no-print-directory $(REL2_HANDOFF_VARS) handoff-check || status=1; \
	$(REL2_CHAINS_CHECK) || status=1; \
	$(REL2_TAP_COMPARE) || status=1; \
	$(MAKE) --no-print-directory $(REL2_BIST_CHECK) || status=1; \
	exit $$status

# Every macro passed from AHB-Lite, from the TAP and from the TAP alone and
# was named by its stuck bits, every run ended within the limit, and all
# were run at the release's period
REL2_BIST_LIMIT := 5000
HANDOFF_BIST    ?= $(REL2_BIST_VIEW)
handoff-check-bist-rel2:
	@test -f $(HANDOFF_BIST) || { echo "handoff-check-bist-rel2: $(HANDOFF_BIST) is missing" >&2; exit 1; }
	@awk -v period=$$(printf '%.3f' $(REL2_PERIOD)) -v limit=$(REL2_BIST_LIMIT) -v macros=$(words $(GATE_MACROS)) ' \
	  /^# [0-9]+ runs at a core period of / { timed = ($$9 == period) } \
	  /^Macro / { table = 1; next } \
	  table && /^u_/ { rows++; if (/FAIL/) { print "MISS bist: " $$1 " has a failed result"; misses++ } } \
	  /^run [0-9]+ of .* core cycles to DONE/ { \
	    runs++; for (field = 1; field < NF; field++) if ($$(field + 1) == "core") cycles = $$field; \
	    if (cycles >= limit) { print "MISS bist: " $$0 ", limit " limit; misses++ } } \
	  /^bist_table: / { total = $$0 } \
	  END { \
	    if (!timed) { print "MISS bist: the runs are not at a core period of " period " ns"; misses++ } \
	    if (rows != macros) { print "MISS bist: " rows + 0 " macro rows, " macros " expected"; misses++ } \
	    if (runs == 0) { print "MISS bist: no run with its cycle count"; misses++ } \
	    if (total !~ / 0 results failed$$/) { print "MISS bist: the table ends with \"" total "\""; misses++ } \
	    printf "handoff-check-bist: %d macros, %d runs, limit %d core cycles, period %s ns; %d misses\n", \
	      rows, runs, limit, period, misses; \
	    exit (misses > 0) }' $(HANDOFF_BIST)

# ----------------------------------------------------------------------------
# Failing cases of the hand-off checks
# ----------------------------------------------------------------------------

# Release 1.3's routed netlist reads revision 3, which release 2.0's IDCODE
# must refuse. The tie reading must also refuse it, since release 1.3 moved
# bit 0 to another tie in metal.
REL2_OTHER_NETLIST ?= $(ECO3_FLOW)/eco.v
handoff-tap-fails-rel2: $(REL2_SRC_TARGET)
	@mkdir -p $(REL2_HANDOFF_DIR)/bad
	@test -f $(ECO3_FLOW)/eco.v || { echo "handoff-tap-fails-rel2: $(ECO3_FLOW)/eco.v is missing" >&2; exit 1; }
	@if python3 flow/handoff_tap.py --rtl $(REL2_LAYOUT_SRC)/rtl/sre_tap.sv --netlist $(ECO3_FLOW)/eco.v \
	    --check $(REL2_IDCODE) > $(REL2_HANDOFF_DIR)/bad/tap.log 2>&1; then \
	  echo "handoff-tap-fails-rel2: release 1.3's IDCODE passed as release 2.0's" >&2; exit 1; \
	fi
	@grep "^MISS tap: IDCODE 32'h3C5E0001" $(REL2_HANDOFF_DIR)/bad/tap.log || \
	  { cat $(REL2_HANDOFF_DIR)/bad/tap.log; echo "handoff-tap-fails-rel2: the IDCODE miss was not reported" >&2; exit 1; }
	@if python3 flow/handoff_tap.py --rtl $(REL2_LAYOUT_SRC)/rtl/sre_tap.sv --netlist $(ECO3_FLOW)/eco.v \
	    --revision-tie u_revision.u_bit_ --check $(REL2_IDCODE) > $(REL2_HANDOFF_DIR)/bad/tap_ties.log 2>&1; then \
	  echo "handoff-tap-fails-rel2: the ties of release 1.3 were read as release 2.0's" >&2; exit 1; \
	fi
	@grep '^handoff_tap: the tie u_revision.u_bit_0 drives no net' $(REL2_HANDOFF_DIR)/bad/tap_ties.log || \
	  { cat $(REL2_HANDOFF_DIR)/bad/tap_ties.log; echo "handoff-tap-fails-rel2: the open tie was not reported" >&2; exit 1; }

# Release 2.0's chains must not follow through another release's netlist,
# nor a changed chain order through its own
handoff-rel2-chains-fails:
	@mkdir -p $(REL2_HANDOFF_DIR)/bad
	@test -f $(REL2_OTHER_NETLIST) || { echo "handoff-rel2-chains-fails: $(REL2_OTHER_NETLIST) is missing" >&2; exit 1; }
	@if python3 scripts/check_chains.py --chains $(REL2_HANDOFF_DIR)/sre_top.chains --netlist $(REL2_OTHER_NETLIST) \
	    > $(REL2_HANDOFF_DIR)/bad/chains_other.log 2>&1; then \
	  echo "handoff-rel2-chains-fails: the chains followed through $(REL2_OTHER_NETLIST)" >&2; exit 1; \
	fi
	@grep -q '^MISS chains: ' $(REL2_HANDOFF_DIR)/bad/chains_other.log || \
	  { cat $(REL2_HANDOFF_DIR)/bad/chains_other.log; \
	    echo "handoff-rel2-chains-fails: no chain miss on $(REL2_OTHER_NETLIST)" >&2; exit 1; }
	@tail -n 1 $(REL2_HANDOFF_DIR)/bad/chains_other.log | sed 's/^/handoff-rel2-chains-fails: $(subst /,\/,$(REL2_OTHER_NETLIST)): /'
	@sed -f $(ECO_CHAINS_BAD) $(REL2_HANDOFF_DIR)/sre_top.chains > $(REL2_HANDOFF_DIR)/bad/sre_top.changed.chains
	@if python3 scripts/check_chains.py --chains $(REL2_HANDOFF_DIR)/bad/sre_top.changed.chains \
	    --netlist $(REL2_LAYOUT_FLOW)/eco.v > $(REL2_HANDOFF_DIR)/bad/chains_changed.log 2>&1; then \
	  echo "handoff-rel2-chains-fails: the changed chain order passed" >&2; exit 1; \
	fi
	@grep -q '^MISS chains: chain 9 cell 200: ' $(REL2_HANDOFF_DIR)/bad/chains_changed.log || \
	  { cat $(REL2_HANDOFF_DIR)/bad/chains_changed.log; \
	    echo "handoff-rel2-chains-fails: the change in chain 9 was not reported" >&2; exit 1; }
	@grep '^MISS' $(REL2_HANDOFF_DIR)/bad/chains_changed.log | cut -c1-160

# Release 1.0's bad views against release 2.0's, the failing chains and
# TAP cases, and BIST results with a failed macro and a run over the limit
REL2_BIST_BAD := tests/cases/rel2_bist_bad/bist.sed
handoff-fails-rel2: handoff-rel2-chains-fails handoff-tap-fails-rel2
	@$(MAKE) --no-print-directory $(REL2_HANDOFF_VARS) handoff-fails
	@sed -f $(REL2_BIST_BAD) $(REL2_BIST_VIEW) > $(REL2_HANDOFF_DIR)/bad/sre_top.bist
	@if $(MAKE) --no-print-directory $(REL2_BIST_CHECK) HANDOFF_BIST=$(REL2_HANDOFF_DIR)/bad/sre_top.bist \
	    > $(REL2_HANDOFF_DIR)/bad/bist.log 2>&1; then \
	  echo "handoff-fails-rel2: the bad BIST results passed" >&2; exit 1; \
	fi
	@test $$(grep -c '^MISS bist: ' $(REL2_HANDOFF_DIR)/bad/bist.log) -eq 3 || \
	  { cat $(REL2_HANDOFF_DIR)/bad/bist.log; \
	    echo "handoff-fails-rel2: the bad BIST results were not reported" >&2; exit 1; }
	@grep '^MISS' $(REL2_HANDOFF_DIR)/bad/bist.log | cut -c1-160
	@echo "handoff-fails-rel2: the bad views, chains, IDCODE and BIST results are refused"
