# Release 1.5: tests of the power revision

# Tests of the patched copy
# Every unit test, the locked testbench, the four-state reset check and the model's self-tests of the copy run on the
# power RTL as make test runs them on release 1.0's, each suite in its own folder under POWER_TEST_BUILD. The clock
# gate test compares each changed unit with metal revision 1's, read from the metal copy at run time.
POWER_TEST_BUILD = $(abspath $(POWER_DIR))/tests
POWER_METAL_RTL = $(abspath $(METAL_SRC))/rtl

.PHONY: test-power test-power-bad

test-power: $(POWER_SRC)/applied $(METAL_SRC)/applied
	@failed=0; passed=0; begin=$$(date +%s); \
	cd $(POWER_SRC) && for script in tests/unit/*/run.sh tests/bench/run.sh tests/xreset/run.sh \
	    "tests/xreset/run.sh --bad"; do \
	    file=$${script%% *}; \
	    suite=$$(basename $$(dirname $$file)); \
	    case $$script in \
	        tests/unit/*) suite=unit_$$suite ;; \
	        *--bad) suite=$${suite}_bad ;; \
	    esac; \
	    options=; \
	    [ $$file = tests/unit/gates/run.sh ] && options="--metal-rtl $(POWER_METAL_RTL)"; \
	    echo "== power: $$script"; \
	    if [ ! -f $$file ]; then echo "missing: $$file"; failed=$$((failed + 1)); continue; fi; \
	    start=$$(date +%s); \
	    if env THREADS=$(TEST_THREADS) BUILD_DIR=$(POWER_TEST_BUILD)/$$suite FRONT_BUILD=$(POWER_TEST_BUILD)/$$suite \
	        BENCH_BUILD=$(POWER_TEST_BUILD)/$$suite XRESET_BUILD=$(POWER_TEST_BUILD)/$$suite \
	        bash $$script $$options; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$script took $$(($$(date +%s) - start)) s"; \
	done; \
	[ -f tests/unit/gates/run.sh ] || { echo "missing: tests/unit/gates/run.sh"; failed=$$((failed + 1)); }; \
	models=0; \
	for script in model/test_*.py; do \
	    [ -f $$script ] || continue; \
	    models=$$((models + 1)); \
	    echo "== power: $$script"; \
	    if $(PYTHON) $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	[ $$models -gt 0 ] || { echo "missing: model/test_*.py"; failed=$$((failed + 1)); }; \
	echo "power tests took $$(($$(date +%s) - begin)) s"; \
	echo "power tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Deliberately broken gate enables
# Each case of tests/cases/power_gates in the copy is applied to a copy of the power RTL, and the clock gate test must
# fail on it with the first mismatch that the test lists for that case.
test-power-bad: $(POWER_SRC)/applied $(METAL_SRC)/applied
	@failed=0; passed=0; \
	cd $(POWER_SRC) && for patch_file in tests/cases/power_gates/*.patch; do \
	    if [ ! -f $$patch_file ]; then echo "missing: tests/cases/power_gates/*.patch"; failed=$$((failed + 1)); break; fi; \
	    name=$$(basename $$patch_file .patch); \
	    echo "== power: tests/unit/gates/run.sh --case $$name"; \
	    if env THREADS=$(TEST_THREADS) BUILD_DIR=$(POWER_TEST_BUILD)/unit_gates_cases \
	        bash tests/unit/gates/run.sh --metal-rtl $(POWER_METAL_RTL) --case $$name; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "power gate cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
