# Release 1.1: peak residual in the tile record, as a functional ECO

# Patched copy
# The release 1.0 sources stay as they are. Make copies them into PEAK_SRC, applies every patch of eco/peak/ and
# writes the testbench cases again from the patched model, so the copy holds revision 1.1's RTL, model, testbench
# and tests.
PEAK_DIR ?= $(BUILD)/peak
PEAK_SRC = $(PEAK_DIR)/src
PEAK_PATCHES := $(sort $(wildcard eco/peak/*.patch))
PEAK_COPIED := design.json $(RTL) $(sort $(shell git ls-files model tb tests tools 2>/dev/null))

.PHONY: peak-src

$(eval $(call content_stamp,peak_src,$(PEAK_PATCHES) $(PEAK_COPIED),DIR=$(PEAK_SRC)))

$(PEAK_SRC)/applied: $(STAMPS)/peak_src.hash
	@rm -rf $(PEAK_SRC)
	@mkdir -p $(PEAK_SRC)
	@tar cf - $(PEAK_COPIED) | tar xf - -C $(PEAK_SRC)
	@for patch in $(PEAK_PATCHES); do \
	    echo "peak: applying $$patch"; \
	    patch -d $(PEAK_SRC) -p1 --quiet --no-backup-if-mismatch <$$patch || { echo "peak: $$patch failed"; exit 1; }; \
	done
	@echo "peak: writing the testbench cases from the patched model"
	@cd $(PEAK_SRC) && $(PYTHON) model/gen_cases.py >gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@touch $@

peak-src: $(PEAK_SRC)/applied
	@echo "peak: patched sources in $(PEAK_SRC)"

# Synthesis of the patched RTL
# The netlist is what the functional ECO takes its new logic from, and what sign-off proves each ECO netlist equal
# to. It is made with the same script and settings as release 1.0's.
PEAK_SYNTH = $(PEAK_DIR)/synth

$(eval $(call content_stamp,peak_synth,eco/peak/rtl.patch $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))

$(PEAK_SYNTH)/synth.v: SYNTH_DIR = $(PEAK_SYNTH)
$(PEAK_SYNTH)/synth.v: $(STAMPS)/peak_synth.hash $(PEAK_SRC)/applied
	@mkdir -p $(PEAK_SYNTH)
	@rm -rf $(PEAK_SYNTH)/rtl && cp -r $(PEAK_SRC)/rtl $(PEAK_SYNTH)/rtl
	@echo "synthesis: patched cre_top, LANES=$(LANES), $(PERIOD) ps, $(SYNTH_VT), $(THREADS) threads"
	@$(SYNTH_RUN) || { tail -n 30 $(PEAK_SYNTH)/synth.log; echo "synthesis failed, log in $(PEAK_SYNTH)/synth.log"; exit 1; }
	@$(PYTHON) scripts/cell_count.py $@ $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --macro fakeram_256x64 \
	    >$(PEAK_SYNTH)/synth_count.txt

.PHONY: peak-synth peak-synth-equiv

peak-synth: $(PEAK_SYNTH)/synth.v
	@cat $(PEAK_SYNTH)/synth_count.txt

# Equivalence of the patched netlist with the patched RTL
peak-synth-equiv: $(PEAK_SYNTH)/synth.v
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=peak_synth SYNTH_DIR=$(PEAK_SYNTH) EQUIV_NETLIST=$(PEAK_SYNTH)/synth.v

# Patch of the routed design
# The new flops and the logic in front of every flop that reads them are taken from the patched netlist, with the
# nets at their edge found by flop and port names in the routed design.
PEAK_PATCH = $(PEAK_DIR)/patch.txt
PEAK_LIBS = $(call slow_libs,LVT SLVT)

$(PEAK_PATCH): $(PEAK_SYNTH)/synth.v $(SYNTH_DIR)/synth.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(SYNTH_DIR)/synth.v --new $(PEAK_SYNTH)/synth.v \
	    $(foreach lib,$(PEAK_LIBS),--lib $(lib)) --patch $@

# Functional ECO on a routed database
# Use: $(eval $(call peak_eco,NAME,START,DIR,SETUP_MARGIN,CONFIG)). START is the routed database without its
# extension, and CONFIG the revision's sign-off configuration. Both revisions are repaired at the implementation
# period. The base keeps the slack that it had there, so its setup margin is zero, and the timing ECO revision keeps
# the margin of its own round.
PEAK_SCRIPTS := eco/peak.tcl flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_order.txt
PEAK_HOLD_MARGIN ?= 5

define peak_eco
$(eval $(call content_stamp,peak_$(1),$(2).def $(PEAK_PATCH) $(PEAK_SCRIPTS) $(LAYOUT_SDC) $(SCAN_CHAINS) $(SCAN_ORDER),\
    PERIOD=$(PERIOD) SETUP=$(4) HOLD=$(PEAK_HOLD_MARGIN) DIR=$(3)))

$(3)/8_peak.odb: THREADS = $(LAYOUT_THREADS)
$(3)/8_peak.odb: $(STAMPS)/peak_$(1).hash
	@mkdir -p $(3)
	@echo "eco: peak change on $(2).odb at $(PERIOD) ps, $(LAYOUT_THREADS) threads, log in $(3)/peak.log"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) ECO_BASE=$(2) ECO_DIR=$(3) ECO_PATCH=$(PEAK_PATCH) ECO_CHAINS=$(SCAN_CHAINS) ECO_ORDER=$(SCAN_ORDER) \
	    ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=$(PEAK_HOLD_MARGIN) $(PNR_RUN) eco/peak.tcl >$(3)/peak.log 2>&1 || \
	    { tail -n 30 $(3)/peak.log; echo "eco: peak change failed"; exit 1; }; \
	echo "eco: peak change took $$$$(( $$$$(date +%s) - start )) s"
	@grep -v '^cell ' $(3)/peak_report.txt

$(3)/8_peak.gds: $(3)/8_peak.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(3)/8_peak.def -rd gds_file=$$@ \
	    -rd flow_home=$(FLOW_HOME) >$(3)/gds.log 2>&1 || { tail -n 20 $(3)/gds.log; exit 1; }
	@tail -n 2 $(3)/gds.log

# The frozen check of CONFIG lets the removed cells through by name, so its list must be the one that the ECO wrote
.PHONY: peak-removed-$(1) peak-except-$(1)

peak-removed-$(1): $(3)/8_peak.odb
	@$(FROZEN_EXCEPT) --removed $(3)/removed.txt --config $(5)

peak-except-$(1): $(3)/8_peak.odb
	$(FROZEN_EXCEPT) --removed $(3)/removed.txt --config $(5) --write
endef

PEAK_BASE_DIR = $(PEAK_DIR)/base
PEAK_ECO_DIR = $(PEAK_DIR)/eco

FROZEN_EXCEPT = $(PYTHON) scripts/frozen_except.py

$(eval $(call peak_eco,base,$(LAYOUT_DIR)/final,$(PEAK_BASE_DIR),0,signoff/cre_peak.toml))
$(eval $(call peak_eco,eco,$(ECO_DIR)/7_eco,$(PEAK_ECO_DIR),$(ECO_SETUP_MARGIN),signoff/cre_eco_peak.toml))

.PHONY: peak-base peak-eco peak peak-except peak-removed-bad

peak-base: $(PEAK_BASE_DIR)/8_peak.gds peak-removed-base
peak-eco: $(PEAK_ECO_DIR)/8_peak.gds peak-removed-eco
peak: peak-base peak-eco

# Write the except lists of both configurations from the ECOs' lists
peak-except: peak-except-base peak-except-eco

# Show the list check failing on a changed list
# The case puts a cell that the ECO kept in place of one that it removed, and drops another removed cell. The target
# fails if the check passes or fails for another reason.
peak-removed-bad: $(PEAK_BASE_DIR)/8_peak.odb
	@sed -f tests/cases/peak_removed/changed_list.sed signoff/cre_peak.toml >$(PEAK_BASE_DIR)/removed_bad.toml
	@if $(FROZEN_EXCEPT) --removed $(PEAK_BASE_DIR)/removed.txt --config $(PEAK_BASE_DIR)/removed_bad.toml \
	    >$(PEAK_BASE_DIR)/removed_bad.log; then \
	    cat $(PEAK_BASE_DIR)/removed_bad.log; echo "peak-removed-bad: the check passed a changed list"; exit 1; fi
	@grep 'FAIL' $(PEAK_BASE_DIR)/removed_bad.log
	@for line in 'FAIL removed but not listed: _083460_ rebuffer6624' 'FAIL listed but not removed: _083459_'; do \
	    grep -q "$$line$$" $(PEAK_BASE_DIR)/removed_bad.log || { echo "peak-removed-bad: no '$$line'"; exit 1; }; \
	done
	@if [ $$(grep -c 'FAIL' $(PEAK_BASE_DIR)/removed_bad.log) -ne 2 ]; then \
	    echo "peak-removed-bad: the check failed for another reason"; exit 1; fi
	@echo "peak-removed-bad: the check failed as it should"

# Tests of revision 1.1
# The copy's read-side unit test, testbench and model test run as make test runs release 1.0's. The new testbench
# runs are then shown failing on release 1.0's RTL, which gives zero in the peak bits.
PEAK_TEST_BUILD = $(abspath $(PEAK_DIR))/tests

.PHONY: test-peak

test-peak: $(PEAK_SRC)/applied
	@failed=0; begin=$$(date +%s); \
	cd $(PEAK_SRC) && for script in tests/unit/back/run.sh tests/bench/run.sh \
	    "tests/bench/run.sh --release-1-0-rtl $(CURDIR)/rtl"; do \
	    echo "== peak: $$script"; \
	    suite=$(PEAK_TEST_BUILD)/$$(basename $$(dirname $${script%% *}))$${script#*run.sh}; \
	    suite=$$(echo "$$suite" | tr -c 'A-Za-z0-9/_.\n-' _); \
	    env THREADS=$(TEST_THREADS) BENCH_BUILD=$$suite BUILD_DIR=$$suite bash $$script || failed=$$((failed + 1)); \
	done; \
	echo "== peak: model/test_cre_model.py"; \
	$(PYTHON) model/test_cre_model.py || failed=$$((failed + 1)); \
	echo "peak tests took $$(($$(date +%s) - begin)) s, $$failed failed"; \
	[ $$failed -eq 0 ]

# Equivalence of each ECO netlist
# peak-equiv-NAME proves the ECO netlist equal to the patched RTL. peak-kept-NAME proves it equal to the release
# 1.0 netlist that the change started from, with the peak bits of the record taken off both, so that nothing
# outside the change moved. The scan outputs come off both sides, and scan shift is held off. PEAK_KEPT_NETLIST
# puts another netlist in place of the ECO's.
PEAK_CUT_BITS ?= rec_tdata[50:40]
PEAK_KEPT_DIR ?= equiv_kept
PEAK_KEPT_NETLIST ?=

define peak_equiv
.PHONY: peak-equiv-$(1) peak-kept-$(1)

peak-equiv-$(1): $(3)/8_peak.odb
	@$$(MAKE) --no-print-directory equiv EQUIV_NAME=peak_$(1) SYNTH_DIR=$(PEAK_SYNTH) EQUIV_NETLIST=$(3)/8_peak.v \
	    EQUIV_REMOVE=scan_out EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$$(PHYSICAL_CELLS)"

peak-kept-$(1): $(3)/8_peak.odb $(2)
	@dir=$$$$(mkdir -p $(3)/$$(PEAK_KEPT_DIR) && realpath $(3)/$$(PEAK_KEPT_DIR)); rm -rf $$$$dir/in; mkdir -p $$$$dir/in; \
	netlist=$$(or $$(PEAK_KEPT_NETLIST),$(3)/8_peak.v); \
	echo "equivalence: $$$$netlist against $(2) without $(PEAK_CUT_BITS)"; \
	$$(MAKE) --no-print-directory -s peak-reference EQUIV_DIR=$$$$dir EQUIV_REMOVE=scan_out || exit 1; \
	for side in ref:$(2) netlist:$$$$netlist; do \
	    $$(PYTHON) scripts/remove_ports.py $$$${side#*:} $$$$dir/in/full.v --port scan_out >/dev/null && \
	    $$(PYTHON) scripts/cut_output_bits.py $$$$dir/in/full.v $$$$dir/in/$$$${side%%:*}.v --bits '$(PEAK_CUT_BITS)' || exit 1; \
	done; rm -f $$$$dir/in/full.v; \
	$$(MAKE) --no-print-directory -s peak-job EQUIV_DIR=$$$$dir EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$$(PHYSICAL_CELLS)" \
	    EQUIV_STAGES=$(SYNTH_DIR)/stages || exit 1; \
	$$(MAKE) --no-print-directory -s peak-check EQUIV_DIR=$$$$dir
endef

# Show the kept-logic proof failing on a kept gate changed
# The case turns the gate in front of rec_tvalid's output buffer into its complement, so the ports differ from the
# first cycle after reset. The target fails if the proof passes, or ends without a difference, such as at its time
# limit.
PEAK_KEPT_BAD = $(PEAK_BASE_DIR)/kept_bad.v

.PHONY: peak-kept-bad
peak-kept-bad: $(PEAK_BASE_DIR)/8_peak.odb
	@sed -f tests/cases/peak_kept/record_valid.sed $(PEAK_BASE_DIR)/8_peak.v >$(PEAK_KEPT_BAD)
	@if cmp -s $(PEAK_BASE_DIR)/8_peak.v $(PEAK_KEPT_BAD); then \
	    echo "peak-kept-bad: the case changed nothing in $(PEAK_BASE_DIR)/8_peak.v"; exit 1; fi
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory peak-kept-base PEAK_KEPT_NETLIST=$(PEAK_KEPT_BAD) PEAK_KEPT_DIR=equiv_kept_bad \
	    >$(PEAK_BASE_DIR)/equiv_kept_bad.log 2>&1; then \
	    echo "peak-kept-bad: the proof passed with rec_tvalid inverted"; exit 1; fi; \
	echo "peak-kept-bad: the proof ended after $$(( $$(date +%s) - start )) s"
	@if ! grep -q 'equivalence: DIFFERENT' $(PEAK_BASE_DIR)/equiv_kept_bad.log; then \
	    tail -n 5 $(PEAK_BASE_DIR)/equiv_kept_bad.log; echo "peak-kept-bad: the proof failed for another reason"; exit 1; fi
	@$(EQUIV_VERDICT) $(PEAK_BASE_DIR)/equiv_kept_bad/check.log | tail -n 1 | cut -c1-200
	@$(EQUIV_DIFFERENT_OUTPUTS) $(PEAK_BASE_DIR)/equiv_kept_bad/check.log | grep -m 1 'rec_tvalid' || \
	    { echo "peak-kept-bad: the difference is not at rec_tvalid"; exit 1; }
	@echo "peak-kept-bad: the proof finds rec_tvalid inverted, as it should"

# The job of a kept-logic proof takes the macro list from a reference of the release 1.0 RTL
.PHONY: peak-reference peak-job peak-check
peak-reference:
	@$(EQUIV_REF_RUN) || { cat $(EQUIV_DIR)/ref.log; echo "equivalence: reference failed"; exit 1; }
peak-job:
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@$(EQUIV_JOB)
peak-check:
	@$(EQUIV_RUN); status=$$?; tail -n 5 $(EQUIV_DIR)/check.log; \
	    if [ $$status -eq $(EQUIV_DIFFERS) ]; then echo "equivalence: DIFFERENT, log in $(EQUIV_DIR)"; fi; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), log in $(EQUIV_DIR)"; exit 1; fi; \
	echo "equivalence: PASS"

$(eval $(call peak_equiv,base,$(ROUTED_NETLIST),$(PEAK_BASE_DIR)))
$(eval $(call peak_equiv,eco,$(ECO_DIR)/7_eco.v,$(PEAK_ECO_DIR)))

# Own checks of both 1.1 layouts, each with the chain tables that its ECO wrote, and the chain lengths allowed to
# differ by the flops that the ECO added to one chain
.PHONY: peak-checks

peak-checks: peak
	@status=0; \
	for revision in base eco; do \
	    dir=$(PEAK_DIR)/$$revision; \
	    added=$$(awk '$$1 == "flops_added" { print $$2 }' $$dir/peak_report.txt); \
	    $(MAKE) --no-print-directory checks CHECK_DEF=$$dir/8_peak.def CHECKS_DIR=$$dir/checks \
	        SCAN_CHAINS=$$dir/scan_chains.txt SCAN_ORDER=$$dir/scan_order.txt CHAIN_SPREAD=$$((added + 1)) || status=1; \
	done; \
	exit $$status

# Hand-off views of both 1.1 revisions
$(eval $(call handoff_views,peak_base,$(PEAK_BASE_DIR)/8_peak.odb,$(PEAK_BASE_DIR)/8_peak.spef,$(PEAK_BASE_DIR)/8_peak.gds,$(HANDOFF_PERIOD)))
$(eval $(call handoff_views,peak_eco,$(PEAK_ECO_DIR)/8_peak.odb,$(PEAK_ECO_DIR)/8_peak.spef,$(PEAK_ECO_DIR)/8_peak.gds,$(ECO_PERIOD)))

.PHONY: handoff-peak handoff-check-peak

handoff-peak: handoff-peak_base handoff-peak_eco
	@echo "handoff: views of both 1.1 revisions in $(HANDOFF_ROOT)/peak_base and $(HANDOFF_ROOT)/peak_eco"

handoff-check-peak: handoff-peak
	@status=0; \
	for revision in peak_base peak_eco; do \
	    $(HANDOFF_CHECK) --views $(HANDOFF_ROOT)/$$revision --corners $(HANDOFF_CORNERS) \
	        --out $(HANDOFF_CHECK_DIR)/$$revision || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check-peak: FAIL"; exit 1; fi; \
	echo "handoff-check-peak: PASS, both 1.1 revisions at every corner"
