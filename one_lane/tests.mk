# Tests of the one-lane derivative

# Every suite in the copy, each in its own build folder
ONE_LANE_TEST_BUILD = $(abspath $(ONE_LANE_DIR))/tests

.PHONY: test-one-lane

test-one-lane: $(ONE_LANE_SRC)/applied
	@failed=0; passed=0; begin=$$(date +%s); \
	cd $(ONE_LANE_SRC) || exit 1; \
	for script in tests/unit/*/run.sh tests/bench/run.sh tests/xreset/run.sh "tests/xreset/run.sh --bad"; do \
	    echo "== one lane: $$script"; \
	    if [ ! -f $${script%% *} ]; then echo "missing: $$script"; failed=$$((failed + 1)); continue; fi; \
	    suite=$(ONE_LANE_TEST_BUILD)/$$(basename $$(dirname $${script%% *})); \
	    start=$$(date +%s); \
	    if env THREADS=$(TEST_THREADS) BUILD_DIR=$$suite FRONT_BUILD=$$suite BENCH_BUILD=$$suite XRESET_BUILD=$$suite \
	        bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$script took $$(($$(date +%s) - start)) s"; \
	done; \
	for script in model/test_*.py; do \
	    echo "== one lane: $$script"; \
	    if [ ! -f $$script ]; then echo "missing: $$script"; failed=$$((failed + 1)); continue; fi; \
	    start=$$(date +%s); \
	    if $(PYTHON) $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$script took $$(($$(date +%s) - start)) s"; \
	done; \
	echo "one-lane tests took $$(($$(date +%s) - begin)) s"; \
	echo "one-lane tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
