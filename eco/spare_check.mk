# Spare set check of both spare bases

# The targets read the DEFs that make spare writes and never start the spare stage themselves. Each base is checked
# against the chain table and order of the 1.1 layout that it was made from, since the spare stage leaves the
# chains as they are.
SPARE_DIR ?= $(BUILD)/spare
SPARE_CHECK = $(PYTHON) scripts/spare_check.py --floorplan $(LAYOUT_DIR)/floorplan.json \
              $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

.PHONY: spare-check spare-check-base spare-check-eco spare-check-bad

# Check one spare base
spare-check-base: SPARE_CHAINS_DIR = $(PEAK_BASE_DIR)
spare-check-eco: SPARE_CHAINS_DIR = $(PEAK_ECO_DIR)

spare-check-base spare-check-eco: spare-check-%:
	@mkdir -p $(SPARE_DIR)/$*/checks
	@echo "spare-check: $(SPARE_DIR)/$*/10_spare.def with the chains of $(SPARE_CHAINS_DIR)"
	@$(SPARE_CHECK) --def $(SPARE_DIR)/$*/10_spare.def --chains $(SPARE_CHAINS_DIR)/scan_chains.txt \
	    --order $(SPARE_CHAINS_DIR)/scan_order.txt >$(SPARE_DIR)/$*/checks/spare_check.txt; status=$$?; \
	    cat $(SPARE_DIR)/$*/checks/spare_check.txt; exit $$status

# Check both, even after one fails
spare-check:
	@failed=""; \
	for revision in base eco; do \
	    $(MAKE) --no-print-directory spare-check-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-check: FAIL:$$failed"; exit 1; fi; \
	echo "spare-check: PASS on both spare bases"

# Show the check failing on a bad spare set
# The case moves the cluster nearest to channel_1 into it, drops one cell of cluster 12, puts a NAND2x2 in place of a
# NAND2x1 in cluster 23 and connects an inverter output in cluster 34. The target fails if the check passes, or if its
# failures are not exactly those four.
SPARE_BAD_DIR = $(SPARE_DIR)/base/checks/bad

spare-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@$(PYTHON) tests/cases/spare/bad_spares.py --def $(SPARE_DIR)/base/10_spare.def \
	    --floorplan $(LAYOUT_DIR)/floorplan.json --out $(SPARE_BAD_DIR)/bad.def >$(SPARE_BAD_DIR)/case.log; status=$$?; \
	    cat $(SPARE_BAD_DIR)/case.log; \
	    if [ $$status -ne 0 ]; then echo "spare-check-bad: no bad spare set"; exit 1; fi
	@if $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/bad.def --chains $(PEAK_BASE_DIR)/scan_chains.txt \
	    --order $(PEAK_BASE_DIR)/scan_order.txt >$(SPARE_BAD_DIR)/spare_check.txt; then \
	    cat $(SPARE_BAD_DIR)/spare_check.txt; echo "spare-check-bad: the check passed the bad spare set"; exit 1; fi
	@grep '^FAIL\|^spare check' $(SPARE_BAD_DIR)/spare_check.txt
	@rm -f $(SPARE_BAD_DIR)/bad.def
	@moved=$$(sed -n 's/^bad spares: moved cluster \([0-9][0-9]\) .*/\1/p' $(SPARE_BAD_DIR)/case.log); \
	for line in \
	    'FAIL cluster count: 60 clusters and 839 spare cells, planned 60 and 840, [0-9.]+% of the [0-9]+ other logic cells' \
	    'FAIL cluster mix: cluster 12 lacks nand1; spare_23_nand0 is NAND2x2_ASAP7_75t_L, planned NAND2x1_ASAP7_75t_L' \
	    "FAIL macro field and channels: cluster $$moved at \([0-9.]+, [0-9.]+\) in channel_1; cluster $$moved has 14 cells in the macro field" \
	    'FAIL outputs open: spare_34_inv0 Y on spare_34_low' \
	    'spare check: FAIL \(7 passed, 4 failed: cluster count, cluster mix, macro field and channels, outputs open\)'; do \
	    grep -qxE "$$line" $(SPARE_BAD_DIR)/spare_check.txt || \
	        { echo "spare-check-bad: the check failed for another reason, no line '$$line'"; exit 1; }; \
	done
	@echo "spare-check-bad: the check failed as it should, for exactly the four changes"
