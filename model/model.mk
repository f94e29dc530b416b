# ===========================================================================
# model.mk : Murphi protocol model runs
# ===========================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# ---------------------------------------------------------------------------
# Configurations
# ---------------------------------------------------------------------------

# Each configuration is a source model with its switches set, and the first
# line that its verifier must print. The specification's rules as written
# must keep failing with their known counterexample, and the proposed rules
# must pass.

switch = -e 's/^\( *$(1) *:\) [0-9]*;/\1 $(2);/'

# A configuration that must fail runs on one thread. Several of them can
# reach more than one error, and with two threads the first error found
# changes from run to run. One thread keeps the search order fixed.
model_threads = $(if $(findstring No error found.,$($(1)_EXPECT)),$(MODEL_THREADS),1)

LINK_FIX = $(call switch,IGNORE_STALE,1) $(call switch,SYNC_ONCE,1) \
           $(call switch,NEW_START,1) $(call switch,ANSWER_KEEPS,1)

link_spec_SOURCE         := link
link_spec_SWITCHES       :=
link_spec_EXPECT         := unexpected: acknowledgement outside the window

link_ignore_SOURCE       := link
link_ignore_SWITCHES     := $(call switch,IGNORE_STALE,1)
link_ignore_EXPECT       := data: record lost, repeated or out of order

link_sync_once_SOURCE    := link
link_sync_once_SWITCHES  := $(call switch,IGNORE_STALE,1) $(call switch,SYNC_ONCE,1)
link_sync_once_EXPECT    := data: record lost, repeated or out of order

link_new_start_SOURCE    := link
link_new_start_SWITCHES  := $(call switch,IGNORE_STALE,1) $(call switch,SYNC_ONCE,1) \
                            $(call switch,NEW_START,1)
link_new_start_EXPECT    := data: record lost, repeated or out of order

link_early_SOURCE        := link
link_early_SWITCHES      := $(LINK_FIX) $(call switch,EARLY_FIELDS,1)
link_early_EXPECT        := ownership: message freed before the peer committed it

# Two restarts with one fault for safety, and one restart with two faults
# for progress, each within the time limit.
link_fix_SOURCE          := link
link_fix_SWITCHES        := $(LINK_FIX) $(call switch,FAULTS,1) $(call switch,PROGRESS,0)
link_fix_EXPECT          := No error found.

link_progress_SOURCE     := link
link_progress_SWITCHES   := $(LINK_FIX) $(call switch,RESTARTS,1)
link_progress_EXPECT     := No error found.

# The rules the RTL carries: every fix but a new start sequence per restart,
# with the quiet time after reset in its place. Without the quiet time the
# stale answer across two restarts of one side must still be found.
LINK_DESIGN = $(call switch,IGNORE_STALE,1) $(call switch,SYNC_ONCE,1) \
              $(call switch,ANSWER_KEEPS,1)

link_design_SOURCE       := link
link_design_SWITCHES     := $(LINK_DESIGN) $(call switch,QUIET_START,1) \
                            $(call switch,FAULTS,1) $(call switch,PROGRESS,0)
link_design_EXPECT       := No error found.

link_design_progress_SOURCE   := link
link_design_progress_SWITCHES := $(LINK_DESIGN) $(call switch,QUIET_START,1) \
                                 $(call switch,RESTARTS,1)
link_design_progress_EXPECT   := No error found.

link_no_quiet_SOURCE     := link
link_no_quiet_SWITCHES   := $(LINK_DESIGN) $(call switch,FAULTS,1) $(call switch,PROGRESS,0)
link_no_quiet_EXPECT     := data: record lost, repeated or out of order

coalesce_spec_SOURCE     := coalesce
coalesce_spec_SWITCHES   :=
coalesce_spec_EXPECT     := invariant "data: an idle engine and its peer agree" failed

coalesce_fix_SOURCE      := coalesce
coalesce_fix_SWITCHES    := $(call switch,FORWARD_ALL,1)
coalesce_fix_EXPECT      := No error found.

MODEL_CONFIGS := link_spec link_ignore link_sync_once link_new_start link_early \
                 link_fix link_progress link_design link_design_progress link_no_quiet \
                 coalesce_spec coalesce_fix

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

.PHONY: model
model: $(foreach c,$(MODEL_CONFIGS),$(MODEL_BUILD)/$(c).result)
	@cat $^
	@! grep -q '^FAIL' $^

define model_config
$(MODEL_BUILD)/$(1).m: model/$($(1)_SOURCE).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $($(1)_SWITCHES) $$< > $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(call model_threads,$(1)) --value-type int16_t \
	  --deadlock-detection off --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

# A time-out, a crash or any other first error is a failure.
$(MODEL_BUILD)/$(1).result: $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1; code=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states,' $$<.log | tail -1); \
	first=$$$$(grep -m1 -A2 'error trace for the error' $$<.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	[ -n "$$$$first" ] || first=$$$$(grep -m1 -o 'No error found\.' $$<.log); \
	[ -n "$$$$first" ] || first="exit $$$$code, no result"; \
	if [ $$$$code -ne 124 ] && echo "$$$$first" | grep -qF '$($(1)_EXPECT)'; then \
	  verdict=PASS; else verdict=FAIL; fi; \
	printf '%-5s %-16s %4ss %18s  %s\n' $$$$verdict $(1) $$$$seconds "$$$$states" "$$$$first" > $$@
endef

$(foreach c,$(MODEL_CONFIGS),$(eval $(call model_config,$(c))))
