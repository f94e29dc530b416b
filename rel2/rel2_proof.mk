# ============================================================================
# rel2_proof.mk : release 2.0 bridge proof and mutant survivors
# ============================================================================

REL2_PROOF_DIR  := $(REL2_DIR)/proof
REL2_BRIDGE_DIR := $(REL2_PROOF_DIR)/bridge

.PHONY: rel2-bridge-proof rel2-bridge-proof-fails rel2-bridge-proof-hclk-20 rel2-bridge-proof-hclk-18 \
        rel2-bridge-proof-hclk-9 rel2-bridge-proof-hclk-36 rel2-bridge-access-times

# make -j 4 runs the proofs side by side, one thread each
rel2-bridge-proof: rel2-bridge-proof-hclk-20 rel2-bridge-proof-hclk-18 rel2-bridge-proof-hclk-9 \
                   rel2-bridge-proof-hclk-36 rel2-bridge-access-times

# ----------------------------------------------------------------------------
# Release 1.3's tasks on release 2.0's RTL
# ----------------------------------------------------------------------------

# B1 to B3 by property directed reachability, with hclk at 1.8, 0.9 and
# 3.6 times clk
rel2-bridge-proof-hclk-18 rel2-bridge-proof-hclk-9 rel2-bridge-proof-hclk-36: rel2-bridge-proof-hclk-%: rel2-src
	@env PROOF_WALL_S=1800 scripts/bridge_proof.sh hclk_$* $(REL2_SRC) $(REL2_BRIDGE_DIR)/hclk_$*

# ----------------------------------------------------------------------------
# Release 2.0's tasks at exactly 2:1
# ----------------------------------------------------------------------------

# The proof script reads its tasks from tests/cases/bridge, so it runs
# unchanged in a folder of links whose task file is release 2.0's.
# $(call rel2_bridge_run,TASK,SOURCE,SECONDS) runs one task on SOURCE.
define rel2_bridge_run
root=$(REL2_BRIDGE_DIR)/root_$(1); \
rm -rf $$root && mkdir -p $$root/tests/cases/bridge && \
ln -s $(CURDIR)/scripts $$root/scripts && \
ln -s $(CURDIR)/tests/cases/mutants $$root/tests/cases/mutants && \
ln -s $(CURDIR)/tests/cases/bridge/bridge_proof.sv $(CURDIR)/tests/cases/bridge/sre_bridge_reset_unit.sv \
  $$root/tests/cases/bridge && \
ln -s $(CURDIR)/rel2/rel2_proof_bridge.sby $$root/tests/cases/bridge/bridge_proof.sby && \
(cd $$root && env PROOF_WALL_S=$(3) scripts/bridge_proof.sh $(1) $(CURDIR)/$(2) $(CURDIR)/$(REL2_BRIDGE_DIR)/$(1))
endef

# B1 to B3 by property directed reachability with hclk at 2.0 ns
rel2-bridge-proof-hclk-20: rel2-src
	@$(call rel2_bridge_run,hclk_20,$(REL2_SRC),1800)

# B4 by a bounded search of 100 steps with hclk at 2.0 ns
rel2-bridge-access-times: rel2-src
	@$(call rel2_bridge_run,access_times_20,$(REL2_SRC),3600)

# The bounded search at 2:1 on release 1.2's RTL must end with a failed
# assertion and a trace. A pass, a time-out or no answer fails the target.
rel2-bridge-proof-fails: eco2-src
	@status=0; \
	{ $(call rel2_bridge_run,release_1_2_hclk_20,$(ECO2_SRC),600); } || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "rel2-bridge-proof-fails: release_1_2_hclk_20 gave no counterexample (exit $$status)" >&2; exit 1; \
	fi; \
	folder=$(REL2_BRIDGE_DIR)/release_1_2_hclk_20; \
	grep -q 'DONE (FAIL' $$folder/release_1_2_hclk_20.log && test -s $$folder/trace.txt || \
	  { echo "rel2-bridge-proof-fails: release_1_2_hclk_20 wrote no trace" >&2; exit 1; }; \
	echo "rel2-bridge-proof-fails: release 1.2 fails at 2:1 as it must, trace in $$folder/trace.txt"

# ----------------------------------------------------------------------------
# B5, the request bundle against the transfer it carries
# ----------------------------------------------------------------------------

# The bundle tasks read rel2/rel2_proof_bridge_bundle.sv in place of the
# transfer proof's top, and sby finds it through REL2_BRIDGE_BUNDLE.
REL2_BUNDLE_HARNESS := $(CURDIR)/rel2/rel2_proof_bridge_bundle.sv

.PHONY: rel2-bridge-bundle rel2-bridge-bundle-hclk-20 rel2-bridge-bundle-hclk-18 rel2-bridge-bundle-hclk-9 \
        rel2-bridge-bundle-hclk-36 rel2-bridge-bundle-fails

rel2-bridge-bundle: rel2-bridge-bundle-hclk-20 rel2-bridge-bundle-hclk-18 rel2-bridge-bundle-hclk-9 \
                    rel2-bridge-bundle-hclk-36

# B5 by property directed reachability with hclk at 2.0, 1.8, 0.9 and 3.6 ns
rel2-bridge-bundle-hclk-20 rel2-bridge-bundle-hclk-18 rel2-bridge-bundle-hclk-9 \
rel2-bridge-bundle-hclk-36: rel2-bridge-bundle-hclk-%: rel2-src
	@export REL2_BRIDGE_BUNDLE=$(REL2_BUNDLE_HARNESS); $(call rel2_bridge_run,bundle_$*,$(REL2_SRC),1800)

# The bounded search at 2:1 on release 2.0's RTL before the repair must end
# with a failed B5 assertion and a trace. A pass, a time-out, another
# failure or no trace fails the target.
rel2-bridge-bundle-fails: rel2-unrepaired-src
	@status=0; \
	{ export REL2_BRIDGE_BUNDLE=$(REL2_BUNDLE_HARNESS); \
	  $(call rel2_bridge_run,bundle_fails_20,$(REL2_UNREPAIRED_SRC),600); } || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "rel2-bridge-bundle-fails: bundle_fails_20 gave no counterexample (exit $$status)" >&2; exit 1; \
	fi; \
	folder=$(REL2_BRIDGE_DIR)/bundle_fails_20; \
	grep -q 'DONE (FAIL' $$folder/bundle_fails_20.log && test -s $$folder/trace.txt || \
	  { echo "rel2-bridge-bundle-fails: bundle_fails_20 wrote no trace" >&2; exit 1; }; \
	grep -q 'failed assertion bridge_proof\.b5_' $$folder/bundle_fails_20.log || \
	  { echo "rel2-bridge-bundle-fails: bundle_fails_20 failed on an assertion other than B5" >&2; exit 1; }; \
	echo "rel2-bridge-bundle-fails: release 2.0 before the repair fails B5 at 2:1 as it must, trace in $$folder/trace.txt"

# ----------------------------------------------------------------------------
# Mutant survivors of release 2.0's draw, proved on its patched RTL
# ----------------------------------------------------------------------------

# The survivors of release 1.3's draw survive again at the same lines
# (runs/mutants.rst, section 5), with the window read register of release
# 1.0's draw. They are proved with release 1.0's scopes and patches on
# release 2.0's RTL files, and the failing cases run on the same files and
# must still fail.
REL2_MUTANT_VARS := MUTANT_SRC=$(REL2_SRC) MUTANT_DIR=$(REL2_PROOF_DIR)/mutants \
                    MUTANT_PROVED="tap_reset_held_rev collar_enable" MUTANT_FAILS=tap_reset_scan_rev
# Each proof as NAME:TASK. The k-induction invariants of the drain scope
# hold for release 1.0's reset alone, and those of the retransmit scopes for
# a sequencer without the header drop, so their mutants are proved by
# property directed reachability, which needs none.
REL2_PROOF_NAMES := record_counts_reset:pdr record_counts_retx:pdr drain_fetch_reset:pdr window_read_enable:prove
REL2_PROOF_FAILS := record_counts_shifted drain_fetch_short window_read_skip

# Release 2.0's datapath clock gates open on the reset edge, a port that
# release 1.0's scopes leave open. Generated copies of those scopes drive it
# as sre_top does, or freely within the edges that sre_top can give where
# the datapath reset is an input. The proof script reads its scopes from
# tests/cases/mutants, so it runs unchanged in a folder of links that holds
# the copies.
REL2_SCOPES       := $(addprefix tests/cases/mutants/,sre_retx_unit.sv sre_link_tx_unit.sv sre_drain_unit.sv \
                     sre_window_unit.sv)
REL2_MUTANT_ROOT  := $(REL2_PROOF_DIR)/mutant_root
REL2_MUTANT_PROOF := $(REL2_PROOF_DIR)/mutant_proof

# $(call rel2_mutant_proof,NAME,TASK) runs one proof of the scripts on
# release 2.0's RTL in the folder of links. The window read register's
# proof took 413 s alone and 908 s beside other jobs, and once ran out of
# the scripts' default 1,200 s.
REL2_PROOF_WALL_S ?= 2400
define rel2_mutant_proof
(cd $(REL2_MUTANT_ROOT) && env PROOF_WALL_S=$(REL2_PROOF_WALL_S) MUTANT_SRC=$(CURDIR)/$(REL2_SRC) \
  scripts/mutant_proof.sh $(1) $(CURDIR)/$(REL2_MUTANT_PROOF)/$(1) $(2))
endef

.PHONY: rel2-mutant-root mutant-equiv-rel2 mutant-equiv-fails-rel2 mutant-proof-rel2 mutant-proof-fails-rel2 mutants-rel2 \
        mutant-gates-rel2 mutant-gates-fails-rel2
mutants-rel2: mutant-equiv-rel2 mutant-equiv-fails-rel2 mutant-proof-rel2 mutant-proof-fails-rel2 mutant-gates-rel2 \
              mutant-gates-fails-rel2

rel2-mutant-root: rel2-src
	@rm -rf $(REL2_MUTANT_ROOT) && mkdir -p $(REL2_MUTANT_ROOT)/tests/cases/mutants
	@ln -s $(CURDIR)/scripts $(REL2_MUTANT_ROOT)/scripts
	@for file in tests/cases/mutants/*; do \
	  case " $(REL2_SCOPES) " in *" $$file "*) ;; *) ln -s $(CURDIR)/$$file $(REL2_MUTANT_ROOT)/$$file ;; esac; \
	done
	@python3 rel2/rel2_proof_scopes.py $(addprefix --scope ,$(REL2_SCOPES)) --out $(REL2_MUTANT_ROOT)/tests/cases/mutants

mutant-equiv-rel2: rel2-src
	@$(MAKE) --no-print-directory $(REL2_MUTANT_VARS) mutant-equiv

mutant-equiv-fails-rel2: rel2-src
	@$(MAKE) --no-print-directory $(REL2_MUTANT_VARS) mutant-equiv-fails

mutant-proof-rel2: rel2-mutant-root
	@failed=0; \
	for proof in $(REL2_PROOF_NAMES); do \
	  $(call rel2_mutant_proof,$${proof%:*},$${proof#*:}) || failed=1; \
	done; \
	test $$failed -eq 0

# The stale count, the short drain reset and the skipped read load must
# still be found
mutant-proof-fails-rel2: rel2-mutant-root
	@for name in $(REL2_PROOF_FAILS); do \
	  if $(call rel2_mutant_proof,$$name,bmc); then \
	    echo "mutant-proof-fails-rel2: the mutant $$name was passed" >&2; exit 1; \
	  fi; \
	  grep -q 'DONE (FAIL' $(REL2_MUTANT_PROOF)/$$name/bmc.log || \
	    { echo "mutant-proof-fails-rel2: no counterexample was reported for $$name" >&2; exit 1; }; \
	  echo "mutant-proof-fails-rel2: $$name is found"; \
	done

# ----------------------------------------------------------------------------
# Survivors in release 2.0's clock gate enables
# ----------------------------------------------------------------------------

# Two survivors change only when a datapath clock gate opens: the age flops
# of group 7 are loaded whenever an address of the group is driven, with or
# without a write (survivor 94), and entry 14 of the ordering window no
# longer opens on the reset edge (survivor 30). Both are proved equal to the
# design over their unit with every reset edge that sre_top can give. Entry
# 14 keeps a stale session through a reset, so its mutant is also proved
# over the window and the apply unit together, whose outputs must all be
# equal. An entry gate held open, a group gate without the reset edge and
# an apply unit that holds on entry 14 while it is not valid must be found.
REL2_GATE_PROVED := age_group7_event window_entry14_no_edge window_apply_entry14_no_edge
REL2_GATE_FAILS  := age_group7_no_edge window_entry14_open window_apply_entry14_unmasked
REL2_GATE_PROOF  := $(REL2_PROOF_DIR)/gate_proof

mutant-gates-rel2: rel2-src
	@failed=0; \
	for name in $(REL2_GATE_PROVED); do \
	  env PROOF_WALL_S=$(PROOF_WALL_S) rel2/rel2_proof_gates.sh $$name $(REL2_SRC) $(REL2_GATE_PROOF)/$$name prove || failed=1; \
	done; \
	test $$failed -eq 0

mutant-gates-fails-rel2: rel2-src
	@for name in $(REL2_GATE_FAILS); do \
	  status=0; \
	  env PROOF_WALL_S=600 rel2/rel2_proof_gates.sh $$name $(REL2_SRC) $(REL2_GATE_PROOF)/$$name bmc || status=$$?; \
	  if [ $$status -ne 2 ]; then \
	    echo "mutant-gates-fails-rel2: $$name gave no counterexample (exit $$status)" >&2; exit 1; \
	  fi; \
	  echo "mutant-gates-fails-rel2: $$name is found"; \
	done
