# ============================================================================
# Makefile : Crewkerne-SRE build, test and sign-off
# ============================================================================

SHELL           := /bin/bash
BUILD           ?= build
THREADS         ?= 4
SIGNOFF_J       ?= 8
SIGNOFF_ARGS    ?=
CONFIG          := signoff/sre.toml
BIST_CONFIG     := signoff/sre_bist.toml
ECO_CONFIG      := signoff/sre_eco1.toml
ECO_BIST_CONFIG := signoff/sre_eco1_bist.toml
ECO2_CONFIG      := signoff/sre_eco2.toml
ECO2_BIST_CONFIG := signoff/sre_eco2_bist.toml
ECO2M_CONFIG     := signoff/sre_eco2_metal.toml
ECO3_CONFIG      := signoff/sre_eco3.toml
ECO3_BIST_CONFIG := signoff/sre_eco3_bist.toml

.PHONY: all ci ci-lane-1 ci-lane-2 ci-lane-3 test signoff signoff-releases signoff-bist signoff-eco1-bist signoff-eco2-bist signoff-eco3-bist \
        signoff-ci signoff-ci-eco1 signoff-ci-eco2 signoff-ci-eco3 signoff-rel2-bist \
        clean
all: ci

# ----------------------------------------------------------------------------
# Tool bindings, bench, models and flow
# ----------------------------------------------------------------------------

include tools/tools.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include tb/scan.mk
include tb/gate.mk
include eco/eco.mk
include eco/eco1_bench.mk
include eco/eco_own.mk
include eco/eco2.mk
include eco/eco2_own.mk
include eco/eco2_release.mk
include eco/eco2_bench.mk
include eco/eco2_metal.mk
include eco/eco3.mk
include eco/eco3_proof.mk
include eco/eco3_bench.mk
include eco/eco3_release.mk
include rel2/rel2.mk
include rel2/rel2_spares.mk
include rel2/rel2_release.mk
include rel2/rel2_bench.mk
include rel2/rel2_proof.mk
include rel2/rel2_repair.mk
include rel2/rel2_tck.mk
include rel2/rel2_tck_phase.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

# The same checks on release 1.1's patched RTL and bench
signoff-ci-eco1: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco1

# Power and static drop with the activity of concurrent BIST on all twelve
# macros, beside the workload's in the whole run
signoff-bist: final bumps
	signoff run $(BIST_CONFIG) -j $(SIGNOFF_J) --only power,ir --out $(BUILD)/signoff/bist_ir

signoff-eco1-bist: eco1-final bumps
	signoff run $(ECO_BIST_CONFIG) -j $(SIGNOFF_J) --only power,ir --out $(BUILD)/signoff/eco1_bist_ir

signoff-eco2-bist: eco2-final bumps
	signoff run $(ECO2_BIST_CONFIG) -j $(SIGNOFF_J) --only power,ir --out $(BUILD)/signoff/eco2_bist_ir

signoff-eco3-bist: eco3-final bumps
	signoff run $(ECO3_BIST_CONFIG) -j $(SIGNOFF_J) --only power,ir --out $(BUILD)/signoff/eco3_bist_ir

# The same checks on release 1.2's patched RTL and bench
signoff-ci-eco2: eco2-src
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco2

# The same checks on release 1.3's patched RTL and bench
signoff-ci-eco3: eco3-src
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco3

# The releases before the newest, each judged again by its configuration:
# release 1.0 and its release 1.1 ECO with their BIST power and IR runs and
# the own scripts; release 1.2 with its BIST power and IR run, the own
# scripts and the spare checks; the metal-only rehearsal with its revision
# reads on the netlist; release 1.3 with its own checks. The work runs in
# two lanes side by side: the whole sign-off runs one after the other, and
# the BIST power and IR runs (--only, on fewer jobs) with the own scripts. Every part runs
# whatever the verdict of the others, and the target fails if any failed.
# Each lane's output is printed as one block when the lane ends.
RELEASE_LANES  := releases-whole releases-own
RELEASES_OWN_J ?= 4
.PHONY: $(RELEASE_LANES)

# Every layout that the whole runs read is built before the lanes start:
# the lanes share no other target.
RELEASES_INPUTS := final bumps eco1-final eco1-synth eco2-final eco2-synth eco2m-final eco2m-synth eco3-final

signoff-releases: $(RELEASES_INPUTS)
	@$(MAKE) --no-print-directory -k -j2 --output-sync=recurse $(RELEASE_LANES) \
	  SIGNOFF_J=$(SIGNOFF_J) RELEASES_OWN_J=$(RELEASES_OWN_J) THREADS=$(THREADS)

releases-whole:
	@status=0; \
	for config in $(CONFIG) $(ECO_CONFIG) $(ECO2_CONFIG) $(ECO2M_CONFIG) $(ECO3_CONFIG); do \
	  signoff run $$config -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

releases-own:
	@status=0; \
	$(MAKE) --no-print-directory signoff-bist SIGNOFF_J=$(RELEASES_OWN_J) || status=1; \
	$(MAKE) --no-print-directory -k signoff-own THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco1-bist SIGNOFF_J=$(RELEASES_OWN_J) || status=1; \
	$(MAKE) --no-print-directory -k signoff-own-eco eco-bench-fails eco1-equiv-fails THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco2-bist SIGNOFF_J=$(RELEASES_OWN_J) || status=1; \
	$(MAKE) --no-print-directory -k signoff-own-eco2 spare-reach spare-reach-fails spare-flops-fails \
	  eco2-bench eco2-bench-fails THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k eco2m-gate eco2m-gate-fails eco2m-wiring-fails handoff-tap-fails-eco2 \
	  THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco3-bist SIGNOFF_J=$(RELEASES_OWN_J) || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_1_3_OWN) THREADS=$(THREADS) || status=1; \
	exit $$status

# Release 1.2 and its metal-only rehearsal
.PHONY: signoff-release-1-2
signoff-release-1-2:
	@status=0; signoff run $(ECO2_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco2-bist SIGNOFF_J=$(SIGNOFF_J) || status=1; \
	$(MAKE) --no-print-directory -k signoff-own-eco2 spare-reach spare-reach-fails spare-flops-fails \
	  eco2-bench eco2-bench-fails THREADS=$(THREADS) || status=1; \
	signoff run $(ECO2M_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k eco2m-gate eco2m-gate-fails eco2m-wiring-fails handoff-tap-fails-eco2 \
	  THREADS=$(THREADS) || status=1; \
	exit $$status

# Release 1.3, judged by its configuration with its BIST power and IR run,
# the own scripts of release 1.2 on its layout, the bridge proof, its bench
# and the replay of the proof's case on the routed netlists of releases 1.3
# and 1.2. Every part runs whatever the verdict of the others, and the
# target fails if any failed.
RELEASE_1_3_OWN := signoff-own-eco3 eco3-unscanned-fails eco3-spare-reach spares-kept-fails \
                   eco3-bench eco3-bench-fails eco3-bridge-gate eco3-bridge-gate-fails bridge-proof \
                   bridge-proof-1-2-fails handoff-tap-fails-eco3
.PHONY: signoff-release-1-3
signoff-release-1-3:
	@status=0; signoff run $(ECO3_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco3-bist SIGNOFF_J=$(SIGNOFF_J) || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_1_3_OWN) THREADS=$(THREADS) || status=1; \
	exit $$status

# Release 2.0, the newest, judged by its configuration with its BIST power
# and IR run, the global route before routing, its own scripts on its
# layout, the spare reach, its bench on RTL and netlist with the tck phase
# and hclk offset runs and the runs of its repair, the bridge proof with
# B5, the mutant proofs and the macro input report, each with its failing
# case. Its frozen table reads release
# 1.3's routed layout. Every part runs whatever the verdict of the others,
# and the target fails if any failed.
REL2_OWN_CHECKS := rel2-groute rel2-groute-fails signoff-own-rel2 rel2-spare-reach-fails rel2-bench \
                   rel2-bench-fails rel2-bench-window-fails rel2-bench-tck-fails rel2-bench-tck-phases rel2-bench-tck-phases-fails \
                   rel2-bench-offsets rel2-bench-offsets-fails rel2-bench-gate rel2-bench-gate-tck-phases \
                   rel2-bench-gate-fails rel2-bridge-proof rel2-bridge-proof-fails mutants-rel2 \
                   rel2-macro-inputs rel2-macro-inputs-fails handoff-tap-fails-rel2 rel2-repair-fails \
                   rel2-bridge-bundle rel2-bridge-bundle-fails

signoff: rel2-final rel2-bumps eco3-final
	@status=0; signoff run $(REL2_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-rel2-bist SIGNOFF_J=$(SIGNOFF_J) || status=1; \
	$(MAKE) --no-print-directory -k $(REL2_OWN_CHECKS) THREADS=$(THREADS) || status=1; \
	exit $$status

signoff-rel2-bist: rel2-final rel2-bumps
	signoff run $(REL2_BIST_CONFIG) -j $(SIGNOFF_J) --only power,ir --out $(BUILD)/signoff/rel2_bist_ir

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The checks run in three lanes side by side: releases 1.0, 1.1 and 2.0;
# releases 1.2 and 1.3 with release 2.0's tck phase runs and the runs of
# its repair; and the flow through global placement of releases 1.0 and
# 2.0 with the runs of the repair on release 2.0's RTL before it and the
# bridge's B5. A lane runs its
# targets one after the other, and the target fails if any lane fails.
# Each lane's output is printed as one block when the lane ends.
CI_LANES := ci-lane-1 ci-lane-2 ci-lane-3

ci:
	@$(MAKE) --no-print-directory -j3 --output-sync=recurse $(CI_LANES)

ci-lane-1:
	@$(MAKE) --no-print-directory -j1 signoff-ci signoff-ci-eco1 signoff-ci-rel2

ci-lane-2:
	@$(MAKE) --no-print-directory -j1 signoff-ci-eco2 signoff-ci-eco3 rel2-bench-tck-phases rel2-bench-tck-phases-fails \
	  rel2-repair-bench

ci-lane-3:
	@$(MAKE) --no-print-directory -j1 flow-ci flow-ci-rel2 rel2-repair-fails rel2-bridge-bundle rel2-bridge-bundle-fails

test: ci

clean:
	rm -rf $(BUILD)/*
