# Computed-reference engine build

BUILD ?= build
LANES ?= 2
PERIOD ?= 952
THREADS ?= 8
PYTHON ?= python3
RELEASE ?= 1.5
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/cre_func.sdc
SHIFT_SDC := constraints/cre_shift.sdc
SYNTH_DIR = $(BUILD)/cre
STAMPS = $(BUILD)/stamps
EQUIV_NAME ?= synth
EQUIV_DIR = $(shell mkdir -p $(SYNTH_DIR) && realpath $(SYNTH_DIR))/equiv_$(EQUIV_NAME)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all test cases synth equiv equiv-route signoff signoff-early FORCE

all: synth equiv route gds equiv-route handoff eco eco-equiv peak handoff-peak fast handoff-fast one-lane spare metal \
     metal-synth handoff-metal power handoff-power doc-pictures

# Stage stamps
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when they change, so a stage that
# depends on its stamp is redone when the content of its inputs changes and not when only their dates do. Inputs that
# are built are made first. Use: $(eval $(call content_stamp,NAME,FILES,SETTINGS)), then depend on $(STAMPS)/NAME.hash.
STAMP = $(PYTHON) scripts/stamp.py

define content_stamp
$(STAMPS)/$(1).hash: FORCE $(2)
	@$(STAMP) $$@ $(2) --vars "$(3)"
endef

$(eval $(call content_stamp,synth,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))
$(eval $(call content_stamp,equiv_$(EQUIV_NAME),$(EQUIV_NETLIST) tools/equiv/job.yaml.in,LANES=$(LANES) REMOVE=$(EQUIV_REMOVE) VT=$(EQUIV_VT) IGNORED=$(EQUIV_IGNORED)))

# Synthesis
$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/rtl && cp -r rtl $(SYNTH_DIR)/rtl
	@echo "synthesis: cre_top, LANES=$(LANES), $(PERIOD) ps, $(SYNTH_VT), $(THREADS) threads"
	@$(SYNTH_RUN) || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis failed, log in $(SYNTH_DIR)/synth.log"; exit 1; }
	@$(PYTHON) scripts/cell_count.py $@ $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --macro fakeram_256x64 \
	    >$(SYNTH_DIR)/synth_count.txt

synth: $(SYNTH_DIR)/synth.v
	@echo "synthesized netlist $(SYNTH_DIR)/synth.v"
	@cat $(SYNTH_DIR)/synth_count.txt

# Equivalence of a netlist with the RTL
# The reference is read from the copy of the RTL that synthesis read, so an edit in between can't make them differ.
$(SYNTH_DIR)/equiv_$(EQUIV_NAME).pass: $(STAMPS)/equiv_$(EQUIV_NAME).hash
	@rm -rf $(EQUIV_DIR) $@
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@if [ -n "$(EQUIV_REMOVE)" ]; then \
	    $(PYTHON) scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(foreach port,$(EQUIV_REMOVE),--port $(port)); \
	else cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v; fi
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@$(EQUIV_REF_RUN) || { cat $(EQUIV_DIR)/ref.log; echo "equivalence: reference failed"; exit 1; }
	@$(EQUIV_JOB)
	@$(EQUIV_RUN); status=$$?; tail -n 5 $(EQUIV_DIR)/check.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), log in $(EQUIV_DIR)"; exit 1; fi
	@echo "equivalence: PASS"
	@touch $@

equiv: $(SYNTH_DIR)/equiv_$(EQUIV_NAME).pass

# Equivalence of the routed netlist, with scan shift held off and the scan outputs taken off
ROUTED_NETLIST ?= $(SYNTH_DIR)/checks/final.v
PHYSICAL_CELLS ?= TAPCELL_ASAP7_75t_L $(foreach vt,L SL,$(foreach cell,FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
                  $(cell)_ASAP7_75t_$(vt)))

equiv-route: $(ROUTED_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=route EQUIV_NETLIST=$(ROUTED_NETLIST) EQUIV_REMOVE=scan_out \
	    EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$(PHYSICAL_CELLS)"

# Layout stages
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include eco/peak.mk
include eco/metal_src.mk
include eco/power_src.mk
include eco/metal_test.mk
include eco/power_test.mk
include eco/fast.mk
include eco/readback.mk
include eco/spare.mk
include eco/spare_check.mk
include eco/metal.mk
include eco/power.mk
include one_lane/one_lane.mk
include one_lane/proofs.mk
include tools/mutant_proofs.mk
include tools/power_equiv.mk
include tools/power_estimate.mk
include flow/power.mk
include flow/pictures.mk

# Tests
# Each suite builds in its own folder under TEST_BUILD and runs on TEST_THREADS threads.
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))
MODEL_TESTS := $(sort $(wildcard model/test_*.py))
TEST_BUILD ?= $(BUILD)/tests
TEST_THREADS ?= 4
TEST_ENV = THREADS=$(TEST_THREADS) BENCH_BUILD=$(abspath $(TEST_BUILD))/bench XRESET_BUILD=$(abspath $(TEST_BUILD))/xreset

test:
	@failed=0; passed=0; begin=$$(date +%s); \
	for script in $(UNIT_TESTS) tests/bench/run.sh tests/xreset/run.sh "tests/xreset/run.sh --bad"; do \
	    echo "== $$script"; \
	    if [ ! -f $${script%% *} ]; then echo "missing: $$script"; failed=$$((failed + 1)); continue; fi; \
	    suite=$(abspath $(TEST_BUILD))/$$(basename $$(dirname $${script%% *})); \
	    start=$$(date +%s); \
	    if env $(TEST_ENV) BUILD_DIR=$$suite FRONT_BUILD=$$suite bash $$script; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$script took $$(($$(date +%s) - start)) s"; \
	done; \
	for script in $(MODEL_TESTS); do \
	    echo "== $$script"; \
	    if $(PYTHON) $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if [ -z "$(UNIT_TESTS)" ]; then echo "missing: tests/unit/*/run.sh"; failed=$$((failed + 1)); fi; \
	if [ -z "$(MODEL_TESTS)" ]; then echo "missing: model/test_*.py"; failed=$$((failed + 1)); fi; \
	echo "tests took $$(($$(date +%s) - begin)) s"; \
	echo "tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off
# make signoff signs off release 1.5: it rebuilds every result, those of releases 1.0 to 1.4 included, and signs
# off the power revision at both periods with its own checks, views and proof. RELEASE=1.4 signs off release 1.4's
# eight configurations: release 1.3's four as make signoff RELEASE=1.3 does, and after them both spare-cell bases
# and both metal-fix revisions, each group followed by the project's own checks, which run even where sign-off
# fails, and the equivalence proofs of every ECO netlist. RELEASE=1.3 signs off release 1.3 alone: both revisions
# of release 1.1's functional ECO, the 1.10 GHz grade and the one-lane derivative. RELEASE=1.2 signs off release
# 1.2, with the derivative's routed layout before its read-back round, RELEASE=1.1 release 1.1 alone, and
# RELEASE=1.0 release 1.0's two revisions. SIGNOFF_FLAGS passes options such as --release to the sign-off command.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-one-lane signoff-metal \
        signoff-power

signoff: signoff-$(RELEASE)

signoff-1.0: all
	@status=0; \
	signoff run signoff/cre.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/cre_eco.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_DIR)/7_eco.def CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

signoff-1.1: all
	@status=0; \
	signoff run signoff/cre_peak.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cre_eco_peak.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory peak-checks || status=1; \
	for revision in base eco; do \
	    $(MAKE) --no-print-directory peak-equiv-$$revision peak-kept-$$revision || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-check-peak || status=1; \
	exit $$status

# The derivative's layout of the release
ONE_LANE_SIGNOFF_VARS = $(if $(filter 1.2,$(RELEASE)),-D layout=$(ONE_LANE_LAYOUT)/final)

signoff-one-lane: all
	@status=0; \
	signoff run signoff/cre_one_lane.toml $(ONE_LANE_SIGNOFF_VARS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory one-lane-checks || status=1; \
	$(MAKE) --no-print-directory one-lane-equiv || status=1; \
	exit $$status

signoff-1.2: all
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-one-lane || status=1; \
	exit $$status

signoff-1.3: all
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	signoff run signoff/cre_fast.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in fast-checks fast-equiv fast-kept; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-one-lane || status=1; \
	exit $$status

# Release 1.4's four layouts
signoff-metal: all
	@status=0; \
	signoff run signoff/cre_spare.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cre_eco_spare.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cre_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cre_eco_metal.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in release-1.4-checks spare-kept metal-equiv; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The groups run one after the other. Two sign-off runs side by side, with the own checks beside them, ran out of
# the machine's 47 GB.
signoff-1.4: all
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.3 || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	exit $$status

# Release 1.5's layout at both periods
signoff-power: all
	@status=0; \
	signoff run signoff/cre_power.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cre_power_base.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in power-checks handoff-power power-rtl-equiv power-equiv; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Release 1.5 rebuilds every earlier release's databases with make all and signs off the power revision. The
# earlier releases' configurations are signed off by their own RELEASE.
signoff-1.5: all
	@$(MAKE) --no-print-directory signoff-power

# Constraints and taps before routing, on the placed DEF once layout gives one
EARLY_INPUT ?= $(SYNTH_DIR)/synth.v

signoff-early: $(EARLY_INPUT)
	signoff run signoff/cre.toml --early $(EARLY_INPUT)
