# ============================================================================
# eco2_own.mk : own layout checks of the release 1.2 spare cells
# ============================================================================

SPARE_DEF        ?= $(ECO2_DIR)/flow/final.def
SPARE_DIR        := $(ECO2_DIR)/spare_reach
SPARE_CHECK       = python3 scripts/check_spare_reach.py --platform $(PLATFORM_DIR)
SPARE_BAD        := tests/cases/spare_reach_bad/clusters.sed
SPARE_FLOP_BAD   := tests/cases/spares_unswapped_flop/routed.def
SPARE_FLOP_NAME  := u_core.mode_q

.PHONY: spare-reach spare-reach-fails spare-flops-fails

# ----------------------------------------------------------------------------
# Distance from every register to a complete spare cluster
# ----------------------------------------------------------------------------

spare-reach:
	@mkdir -p $(SPARE_DIR)
	@$(SPARE_CHECK) --def $(SPARE_DEF) | tee $(SPARE_DIR)/spare_reach.rpt; exit $${PIPESTATUS[0]}

# Release 1.1 has no spare cells. The bad case leaves cluster 0 complete and
# breaks every other cluster, so registers far from cluster 0 must be
# reported and the broken clusters must not be counted.
spare-reach-fails:
	@mkdir -p $(SPARE_DIR)/bad
	@if $(SPARE_CHECK) --def $(ECO_FLOW)/final.def > $(SPARE_DIR)/bad/release_1_1.log 2>&1; then \
	  echo "spare-reach-fails: release 1.1's layout passed" >&2; exit 1; \
	fi
	@grep -q '^MISS spare_reach: the layout has no complete spare cluster' $(SPARE_DIR)/bad/release_1_1.log && \
	  ! grep -q '^MISS input' $(SPARE_DIR)/bad/release_1_1.log || \
	  { cat $(SPARE_DIR)/bad/release_1_1.log; \
	    echo "spare-reach-fails: release 1.1 failed for another reason than its missing spares" >&2; exit 1; }
	@grep '^MISS spare_reach' $(SPARE_DIR)/bad/release_1_1.log | sed 's/^/spare-reach-fails: release 1.1: /'
	@test -f $(SPARE_DEF) || { echo "spare-reach-fails: $(SPARE_DEF) is missing" >&2; exit 1; }
	@sed -f $(SPARE_BAD) $(SPARE_DEF) > $(SPARE_DIR)/bad/clusters.def
	@if $(SPARE_CHECK) --def $(SPARE_DIR)/bad/clusters.def > $(SPARE_DIR)/bad/clusters.log 2>&1; then \
	  echo "spare-reach-fails: the broken clusters passed" >&2; exit 1; \
	fi
	@log=$(SPARE_DIR)/bad/clusters.log; \
	grep -q '^clusters  *1 complete' $$log && \
	  grep -q '^INCOMPLETE cluster 1: spare_1_xor2 is missing' $$log && \
	  grep -q '^INCOMPLETE cluster 2: spare_2_nand2_0 A is on no net' $$log && \
	  grep -q '^MISS spare_reach: .* registers lie over' $$log && \
	  ! grep -q '^MISS input' $$log || \
	  { cat $$log; echo "spare-reach-fails: the broken clusters were not reported as expected" >&2; exit 1; }
	@grep -E '^(clusters|MISS spare_reach: [0-9])' $(SPARE_DIR)/bad/clusters.log | sed 's/^/spare-reach-fails: broken clusters: /'

# ----------------------------------------------------------------------------
# Spare flops apart from the design's flops
# ----------------------------------------------------------------------------

# One spare cluster and one design flop left unswapped: both layout checks
# must name the design flop alone.
spare-flops-fails:
	@mkdir -p $(SPARE_DIR)/bad
	@status=0; \
	for check in layout floorplan; do \
	  log=$(SPARE_DIR)/bad/check_$$check.log; \
	  if [ $$check = layout ]; then \
	    python3 scripts/check_layout.py --def $(SPARE_FLOP_BAD) --chains 1 > $$log 2>&1; \
	  else \
	    python3 scripts/check_floorplan.py --def $(SPARE_FLOP_BAD) --settings flow/settings.tcl \
	      --platform $(PLATFORM_DIR) > $$log 2>&1; \
	  fi && { echo "spare-flops-fails: check_$$check passed the unswapped flop" >&2; status=1; continue; }; \
	  if grep -q '^MISS scan: 1 plain flops were not swapped to scan flops, such as $(SPARE_FLOP_NAME)$$' $$log && \
	     grep -q '^check_'$$check': 1 spare flops apart' $$log; then \
	    grep '^MISS scan' $$log | sed "s/^/spare-flops-fails: check_$$check: /"; \
	  else \
	    cat $$log; echo "spare-flops-fails: check_$$check did not name the unswapped flop alone" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
