# Release 1.4: tests of metal revision 1

# Tests of the patched copy
# The copy's read-side unit test, testbench and model test run as make test runs release 1.0's. The new testbench
# runs are then shown failing on release 1.1's RTL, which reads PARAMS as 0x002 and leaves a residual clipped at
# +1023 unflagged at threshold 1023. Each suite builds in its own folder under METAL_TEST_BUILD.
METAL_TEST_BUILD = $(abspath $(METAL_DIR))/tests
METAL_OLD_RTL = $(abspath $(PEAK_SRC))/rtl

.PHONY: test-metal

test-metal: $(METAL_SRC)/applied $(PEAK_SRC)/applied
	@failed=0; begin=$$(date +%s); \
	cd $(METAL_SRC) && for entry in "back:tests/unit/back/run.sh" "bench:tests/bench/run.sh" \
	    "bench_release_1_1:tests/bench/run.sh --release-1-1-rtl $(METAL_OLD_RTL)"; do \
	    suite=$(METAL_TEST_BUILD)/$${entry%%:*}; \
	    script=$${entry#*:}; \
	    echo "== metal: $$script"; \
	    env THREADS=$(TEST_THREADS) BENCH_BUILD=$$suite BUILD_DIR=$$suite bash $$script || failed=$$((failed + 1)); \
	done; \
	echo "== metal: model/test_cre_model.py"; \
	$(PYTHON) model/test_cre_model.py || failed=$$((failed + 1)); \
	echo "metal tests took $$(($$(date +%s) - begin)) s, $$failed failed"; \
	[ $$failed -eq 0 ]
