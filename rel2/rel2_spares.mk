# ============================================================================
# rel2_spares.mk : reach checks of release 2.0's spare clusters
# ============================================================================

REL2_SPARE_DEF   ?= $(REL2_FLOW)/final.def
REL2_SPARE_DIR   ?= $(REL2_DIR)/spare_reach
REL2_SPARE_CHECK  = python3 scripts/check_spare_reach.py --platform $(PLATFORM_DIR) --cluster 2.0
REL2_SPARE_BAD   := tests/cases/rel2_spares_bad/clusters.sed

.PHONY: rel2-spare-reach rel2-spare-reach-fails

# ----------------------------------------------------------------------------
# Distance from every register to a complete cluster
# ----------------------------------------------------------------------------

# The report lists the clusters in reach of the bridge's registers, whose
# spares a metal fix of the bridge would use.
rel2-spare-reach:
	@mkdir -p $(REL2_SPARE_DIR)
	@test -f $(REL2_SPARE_DEF) || { echo "rel2-spare-reach: $(REL2_SPARE_DEF) is missing" >&2; exit 1; }
	@$(REL2_SPARE_CHECK) --def $(REL2_SPARE_DEF) --near u_bridge. | tee $(REL2_SPARE_DIR)/spare_reach.rpt; \
	  exit $${PIPESTATUS[0]}

# The bad copy keeps clusters 0 to 2 alone, with a set pin and a clock pin
# cut, so the check must name both and the registers out of reach.
rel2-spare-reach-fails:
	@mkdir -p $(REL2_SPARE_DIR)/bad
	@test -f $(REL2_SPARE_DEF) || { echo "rel2-spare-reach-fails: $(REL2_SPARE_DEF) is missing" >&2; exit 1; }
	@sed -f $(REL2_SPARE_BAD) $(REL2_SPARE_DEF) > $(REL2_SPARE_DIR)/bad/clusters.def
	@if $(REL2_SPARE_CHECK) --def $(REL2_SPARE_DIR)/bad/clusters.def > $(REL2_SPARE_DIR)/bad/clusters.log 2>&1; then \
	  echo "rel2-spare-reach-fails: the broken clusters passed" >&2; exit 1; \
	fi
	@log=$(REL2_SPARE_DIR)/bad/clusters.log; \
	grep -q '^clusters  *1 complete, 2 incomplete' $$log && \
	  grep -q '^INCOMPLETE cluster 1: spare_1_dffasr_0 SETN is on no net$$' $$log && \
	  grep -q '^INCOMPLETE cluster 2: spare_2_dffasr_1 CLK is on no net, not on an ungated leaf of clk$$' $$log && \
	  grep -q '^MISS spare_reach: .* registers lie over' $$log && \
	  ! grep -q '^MISS input' $$log || \
	  { cat $$log; echo "rel2-spare-reach-fails: the broken clusters were not reported as expected" >&2; exit 1; }
	@grep -E '^(clusters|INCOMPLETE|MISS spare_reach: [0-9])' $(REL2_SPARE_DIR)/bad/clusters.log | \
	  sed 's/^/rel2-spare-reach-fails: /'
