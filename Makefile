# ============================================================================
# Makefile : Crewkerne-SRE build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
SIGNOFF_J  ?= 8
CONFIG     := signoff/sre.toml

.PHONY: all ci test signoff signoff-ci clean
all: ci

# ----------------------------------------------------------------------------
# Tool bindings, bench, models and flow
# ----------------------------------------------------------------------------

include tools/tools.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_J)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: signoff-ci flow-ci

test: ci

clean:
	rm -rf $(BUILD)/*
