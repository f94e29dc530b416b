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
