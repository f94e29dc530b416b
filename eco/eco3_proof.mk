# ============================================================================
# eco3_proof.mk : bridge proof of release 1.3 against core and fabric resets
# ============================================================================

BRIDGE_PROOF_DIR := build/bridge_proof

.PHONY: bridge-proof bridge-proof-1-2-fails bridge-proof-hclk-18 bridge-proof-hclk-9 bridge-proof-hclk-36 \
        bridge-access-times

# The proofs of release 1.3; make -j 4 runs them side by side, one thread each
bridge-proof: bridge-proof-hclk-18 bridge-proof-hclk-9 bridge-proof-hclk-36 bridge-access-times

# ----------------------------------------------------------------------------
# Release 1.2 must fail
# ----------------------------------------------------------------------------

# The bounded search on release 1.2's RTL must end with a failed assertion
# and a trace, once with the master free and once with writes alone. A pass,
# a time-out or no answer fails the target.
bridge-proof-1-2-fails: eco2-src
	@for task in release_1_2 release_1_2_writes; do \
	  status=0; \
	  env PROOF_WALL_S=600 scripts/bridge_proof.sh $$task $(ECO2_SRC) $(BRIDGE_PROOF_DIR)/$$task || status=$$?; \
	  if [ $$status -ne 2 ]; then \
	    echo "bridge-proof-1-2-fails: $$task gave no counterexample (exit $$status)" >&2; exit 1; \
	  fi; \
	  grep -q 'DONE (FAIL' $(BRIDGE_PROOF_DIR)/$$task/$$task.log && test -s $(BRIDGE_PROOF_DIR)/$$task/trace.txt || \
	    { echo "bridge-proof-1-2-fails: $$task wrote no trace" >&2; exit 1; }; \
	  echo "bridge-proof-1-2-fails: $$task fails as it must, trace in $(BRIDGE_PROOF_DIR)/$$task/trace.txt"; \
	done

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------

# B1 to B3 by property directed reachability, with hclk at 2.0, 1.0 and 4.0 ns
bridge-proof-hclk-18 bridge-proof-hclk-9 bridge-proof-hclk-36: bridge-proof-hclk-%: eco3-src
	@env PROOF_WALL_S=1800 scripts/bridge_proof.sh hclk_$* $(ECO3_SRC) $(BRIDGE_PROOF_DIR)/hclk_$*

# B4 by a bounded search of 100 steps at the specified clocks
bridge-access-times: eco3-src
	@env PROOF_WALL_S=3600 scripts/bridge_proof.sh access_times $(ECO3_SRC) $(BRIDGE_PROOF_DIR)/access_times

# ----------------------------------------------------------------------------
# Mutant survivors of release 1.3's draw, proved on its patched RTL
# ----------------------------------------------------------------------------
# Sign-off's draw on release 1.3's RTL leaves the same four changes that
# survived release 1.0's draw (runs/mutants.rst): the TAP reset
# synchronizer's bypass and the record collar's enable by equivalence, the
# record counts' reset and the drain's fetch reset by model checking. The
# scopes and patches are release 1.0's; the RTL files are release 1.3's.
# The failing cases run on the same files and must still fail; the bridge
# mutant of release 1.0 is not drawn on release 1.3's bridge.
# The TAP of release 1.3 reads the revision field, which its scope takes as
# a free input.
ECO3_MUTANT_VARS := MUTANT_SRC=$(ECO3_SRC) MUTANT_DIR=$(ECO3_DIR)/mutants PROOF_DIR=$(ECO3_DIR)/mutant_proof \
                    MUTANT_PROVED="tap_reset_held_rev collar_enable" MUTANT_FAILS=tap_reset_scan_rev
ECO3_PROOF_NAMES := record_counts_reset record_counts_retx drain_fetch_reset

.PHONY: mutant-equiv-eco3 mutant-equiv-fails-eco3 mutant-proof-eco3 mutant-proof-fails-eco3 mutants-eco3
mutants-eco3: mutant-equiv-eco3 mutant-equiv-fails-eco3 mutant-proof-eco3 mutant-proof-fails-eco3

mutant-equiv-eco3: eco3-src
	@$(MAKE) --no-print-directory $(ECO3_MUTANT_VARS) mutant-equiv

mutant-equiv-fails-eco3: eco3-src
	@$(MAKE) --no-print-directory $(ECO3_MUTANT_VARS) mutant-equiv-fails

mutant-proof-eco3: eco3-src
	@$(MAKE) --no-print-directory $(ECO3_MUTANT_VARS) PROOF_NAMES="$(ECO3_PROOF_NAMES)" mutant-proof

# The stale count and the short drain reset must still be found; the bridge
# case of release 1.0 does not apply to release 1.3's bridge.
mutant-proof-fails-eco3: eco3-src
	@for name in record_counts_shifted drain_fetch_short; do \
	  if env PROOF_WALL_S=600 MUTANT_SRC=$(ECO3_SRC) scripts/mutant_proof.sh $$name $(ECO3_DIR)/mutant_proof/$$name bmc; then \
	    echo "mutant-proof-fails-eco3: the mutant $$name was passed" >&2; exit 1; \
	  fi; \
	  grep -q 'DONE (FAIL' $(ECO3_DIR)/mutant_proof/$$name/bmc.log || \
	    { echo "mutant-proof-fails-eco3: no counterexample was reported for $$name" >&2; exit 1; }; \
	  echo "mutant-proof-fails-eco3: $$name is found"; \
	done
