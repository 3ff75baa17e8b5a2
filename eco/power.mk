# Release 1.5: layout of the power revision

# Working folder
# The revision is laid out afresh inside its patched copy, as the derivative is. The copy links the Makefile and
# the project's flow, scripts, constraints and sign-off files, so that a make run inside it runs the project's
# stages on the power revision's RTL, with the two-lane block's outline, pins and floorplan.
POWER_LINKED := Makefile eco one_lane scripts constraints signoff doc flow designs tools
POWER_LAYOUT = $(POWER_DIR)/cre
POWER_PERIOD := 952

$(POWER_SRC)/linked: $(POWER_SRC)/applied
	@for name in $(POWER_LINKED); do rm -rf $(POWER_SRC)/$$name; ln -s $(CURDIR)/$$name $(POWER_SRC)/$$name; done
	@touch $@

# The floorplan copies the pins of the two-lane block's own floorplan, which every later revision has kept, so that
# the revision has release 1.4's pins and pin order.
POWER_PINS = $(LAYOUT_DIR)/1_floorplan.def
POWER_MAKE = $(MAKE) --no-print-directory -C $(POWER_SRC) BUILD=$(abspath $(POWER_DIR)) LANES=2 PERIOD=$(POWER_PERIOD) \
             THREADS=$(THREADS) PYTHON=$(PYTHON) PIN_REFERENCE_DEF=$(abspath $(POWER_PINS))

# Power recovery on the routed database
# Inside the copy, LAYOUT_DIR is the power revision's layout folder.
RECOVER_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/recover.tcl

$(eval $(call content_stamp,layout_recover,$(LAYOUT_DIR)/4_route.odb $(LAYOUT_SDC) $(RECOVER_SCRIPTS),\
    $(LAYOUT_STAMP_VARS)))
$(LAYOUT_DIR)/5_recover.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/5_recover.odb: $(STAMPS)/layout_recover.hash
	$(call run_stage,recover)
	@cat $(LAYOUT_DIR)/recover_report.txt

recover: $(LAYOUT_DIR)/5_recover.odb

# Spare set on the recovered database, by release 1.4's rules
$(eval $(call spare_base,power,$(LAYOUT_DIR)/5_recover,$(POWER_PERIOD)))

.PHONY: recover power-layout power-synth power-place power-cts power-route power-recover power-spare power

power-synth power-place power-cts power-route power-recover: power-%: $(POWER_SRC)/linked $(LAYOUT_DIR)/1_floorplan.odb
	@$(POWER_MAKE) $*

power-spare: $(POWER_SRC)/linked $(LAYOUT_DIR)/1_floorplan.odb
	@$(POWER_MAKE) $(abspath $(POWER_DIR))/spare/power/10_spare.gds

power-layout: power-spare

power: power-layout

# Hand-off views and own checks inside the copy
# The views are written at the revision's period and at the 1.00 GHz grade's, each under a library name of its own.
POWER_FINAL = $(SPARE_DIR)/power/10_spare
POWER_GRADE_PERIOD := 1000

$(eval $(call handoff_views,power_952,$(POWER_FINAL).odb,$(POWER_FINAL).spef,$(POWER_FINAL).gds,$(POWER_PERIOD)))
$(eval $(call handoff_views,power_1000,$(POWER_FINAL).odb,$(POWER_FINAL).spef,$(POWER_FINAL).gds,$(POWER_GRADE_PERIOD)))

.PHONY: power-inner-handoff-check power-inner-checks power-inner-equiv power-inner-ci handoff-power power-checks power-equiv \
        power-ci

power-inner-handoff-check: handoff-power_952 handoff-power_1000
	@status=0; \
	for views in power_952 power_1000; do \
	    $(HANDOFF_CHECK) --views $(HANDOFF_ROOT)/$$views --corners $(HANDOFF_CORNERS) \
	        --out $(HANDOFF_CHECK_DIR)/$$views || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check-power: FAIL"; exit 1; fi; \
	echo "handoff-check-power: PASS, views of both periods at every corner"

# The spare stage changes no chain, so the routed layout's chain tables hold. The checks run at the revision's
# period: insertion, skew, scan and the floorplan do not depend on it.
power-inner-checks:
	@failed=""; \
	echo "== checks of $(POWER_FINAL).def"; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(POWER_FINAL).def CHECKS_DIR=$(SPARE_DIR)/power/checks \
	    PERIOD=$(POWER_PERIOD) SPARE_FLOPS='spare_*_flop' || failed="$$failed checks"; \
	echo "== spare check"; \
	mkdir -p $(SPARE_DIR)/power/checks; \
	$(SPARE_CHECK) --def $(POWER_FINAL).def --chains $(SCAN_CHAINS) --order $(SCAN_ORDER) \
	    >$(SPARE_DIR)/power/checks/spare_check.txt || failed="$$failed spare-check"; \
	cat $(SPARE_DIR)/power/checks/spare_check.txt; \
	if [ -n "$$failed" ]; then echo "power-checks: FAIL:$$failed"; exit 1; fi; \
	echo "power-checks: PASS"

# Flow job of CI
# Lays the revision out through routing, recovery and the spare set, holds the placement to the floorplan targets
# and gates the routed layout, as the flow job of the two-lane block does.
power-inner-ci:
	@$(MAKE) --no-print-directory route
	@$(MAKE) --no-print-directory floorplan-check CHECK_STAGE=2_place
	@$(MAKE) --no-print-directory flow-gate
	@$(MAKE) --no-print-directory $(POWER_FINAL).odb

power-ci: $(POWER_SRC)/linked $(LAYOUT_DIR)/1_floorplan.odb
	@$(POWER_MAKE) power-inner-ci

# The revision's netlists against the power RTL
# The synthesized netlist and the final one, spare set included, are each proved equal to the RTL of the copy.
power-inner-equiv: $(POWER_FINAL).odb
	@$(MAKE) --no-print-directory equiv
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=power_final EQUIV_NETLIST=$(POWER_FINAL).v EQUIV_REMOVE=scan_out \
	    EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$(PHYSICAL_CELLS)"

power-equiv: $(POWER_SRC)/linked
	@$(POWER_MAKE) power-inner-equiv

# Write both periods' views and read them back
handoff-power: $(POWER_SRC)/linked
	@$(POWER_MAKE) power-inner-handoff-check

# Clock gate coverage
# The sustained workload runs on the final netlist for the power estimate. Its clock table and activity give the
# flops behind each gate and the share of the workload's cycles in which each gate is off. A fine-grain gate may
# clock at most 32 flops, and the unit gates are named apart.
POWER_ESTIMATE_DIR = $(POWER_DIR)/estimate
POWER_UNIT_GATES := u_gram.u_clock_gate u_solver.u_gate u_synth.u_clock_gate
GATE_COVERAGE = $(PYTHON) scripts/gate_coverage.py --unit-gates $(POWER_UNIT_GATES)

.PHONY: power-estimate-final power-coverage power-coverage-bad

power-estimate-final: power-layout
	@$(MAKE) --no-print-directory power-estimate ESTIMATE_ODB=$(POWER_DIR)/spare/power/10_spare.odb \
	    ESTIMATE_DIR=$(POWER_ESTIMATE_DIR) ESTIMATE_SRC=$(POWER_SRC)

power-coverage: power-estimate-final
	@$(GATE_COVERAGE) --clocks $(POWER_ESTIMATE_DIR)/clocks.tsv --saif $(POWER_ESTIMATE_DIR)/activity.saif \
	    --report $(POWER_ESTIMATE_DIR)/gate_coverage.tsv

# Show the coverage check failing on a made-up case with a gate over its flop limit and a gate without activity
power-coverage-bad:
	@mkdir -p $(POWER_DIR)/coverage_bad
	@if $(PYTHON) scripts/gate_coverage.py --unit-gates u_unit.u_gate --clocks tests/cases/gate_coverage/clocks.tsv \
	    --saif tests/cases/gate_coverage/activity.saif --report $(POWER_DIR)/coverage_bad/gate_coverage.tsv \
	    >$(POWER_DIR)/coverage_bad/check.log; then \
	    cat $(POWER_DIR)/coverage_bad/check.log; echo "power-coverage-bad: the check passed the bad case"; exit 1; fi
	@grep '^FAIL' $(POWER_DIR)/coverage_bad/check.log
	@[ "$$(grep -c '^FAIL' $(POWER_DIR)/coverage_bad/check.log)" -eq 2 ] && \
	    grep -q '^FAIL gate coverage: u_unit.g_word\[1\].u_clock_gate.u_icg clocks 33 flops, limit 32$$' \
	        $(POWER_DIR)/coverage_bad/check.log && \
	    grep -q '^FAIL gate coverage: u_unit.g_word\[1\].u_clock_gate.u_icg has no activity in ' \
	        $(POWER_DIR)/coverage_bad/check.log || \
	    { echo "power-coverage-bad: the check failed for another reason"; exit 1; }
	@echo "power-coverage-bad: the check failed on both faults as it should"

power-checks: $(POWER_SRC)/linked
	@status=0; \
	$(POWER_MAKE) power-inner-checks || status=1; \
	$(MAKE) --no-print-directory power-coverage || status=1; \
	exit $$status
