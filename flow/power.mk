# Power breakdown and estimate

.PHONY: power-breakdown power-breakdown-bad power-estimate

# Breakdown of a signed-off layout
# The sign-off folder holds the report and the per-instance power; the clock and fanout tables come from the layout
# that the report names.
BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff/cre_eco_metal
BREAKDOWN_DEF ?= $(METAL_DIR)/eco/11_metal.def
BREAKDOWN_DIR ?= $(BUILD)/power_breakdown
BREAKDOWN_THREADS ?= 4
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@echo "power breakdown: tables of $(BREAKDOWN_DEF), log in $(BREAKDOWN_DIR)/tables.log"
	@POWER_TABLES_DEF=$(BREAKDOWN_DEF) POWER_TABLES_OUT=$(BREAKDOWN_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -exit -threads $(BREAKDOWN_THREADS) scripts/power_tables.tcl \
	    >$(BREAKDOWN_DIR)/tables.log 2>&1 || { tail -n 20 $(BREAKDOWN_DIR)/tables.log; exit 1; }
	@grep '^power tables:' $(BREAKDOWN_DIR)/tables.log
	@$(POWER_BREAKDOWN) --report $(BREAKDOWN_SIGNOFF)/report.json --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	    --clocks $(BREAKDOWN_DIR)/clocks.tsv --fanout $(BREAKDOWN_DIR)/fanout.tsv --json $(BREAKDOWN_DIR)/breakdown.json \
	    >$(BREAKDOWN_DIR)/breakdown.txt; status=$$?; cat $(BREAKDOWN_DIR)/breakdown.txt; exit $$status

# Show the breakdown failing on a cut and on an edited table
# The small case passes as it stands, so each failure comes from its edit.
POWER_CASE := tests/cases/power
POWER_CASE_ARGS = --report $(POWER_CASE)/report.json --clocks $(POWER_CASE)/clocks.tsv --fanout $(POWER_CASE)/fanout.tsv \
                  --macros 1

power-breakdown-bad:
	@mkdir -p $(BREAKDOWN_DIR)/bad
	@$(POWER_BREAKDOWN) $(POWER_CASE_ARGS) --instances $(POWER_CASE)/instances.tsv >$(BREAKDOWN_DIR)/bad/good.log || \
	    { cat $(BREAKDOWN_DIR)/bad/good.log; echo "power-breakdown-bad: the unedited case failed"; exit 1; }
	@echo "power-breakdown-bad: the unedited case passes"
	@for edit in truncate_last_line raise_flop; do \
	    sed -f $(POWER_CASE)/$$edit.sed $(POWER_CASE)/instances.tsv >$(BREAKDOWN_DIR)/bad/$$edit.tsv; \
	    if cmp -s $(POWER_CASE)/instances.tsv $(BREAKDOWN_DIR)/bad/$$edit.tsv; then \
	        echo "power-breakdown-bad: $$edit.sed changed nothing"; exit 1; fi; \
	    if $(POWER_BREAKDOWN) $(POWER_CASE_ARGS) --instances $(BREAKDOWN_DIR)/bad/$$edit.tsv \
	        >$(BREAKDOWN_DIR)/bad/$$edit.log; then \
	        echo "power-breakdown-bad: the breakdown passed $$edit.sed"; exit 1; fi; \
	    grep 'FAIL' $(BREAKDOWN_DIR)/bad/$$edit.log; \
	done
	@grep -q 'line 12 does not parse' $(BREAKDOWN_DIR)/bad/truncate_last_line.log && \
	    grep -q 'FAIL sequential group sums to 1.780 mW' $(BREAKDOWN_DIR)/bad/raise_flop.log || \
	    { echo "power-breakdown-bad: the breakdown failed for another reason"; exit 1; }
	@echo "power-breakdown-bad: the breakdown failed on both edits as it should"

# Power estimate of a layout database of the flow
# The layout's netlist runs the testbench's sustained workload, and the activity that it gives is annotated on the
# layout at the typical corner, with extracted wires on a routed layout and estimated ones on a placed one
# (ESTIMATE_PARASITICS auto, extract, placement or a SPEF file). ESTIMATE_SRC holds the testbench and its cases,
# metal revision 1's copy by default. ESTIMATE_COMPARE may name a sign-off report.json to compare with.
ESTIMATE_DIR ?= $(BUILD)/power_estimate
ESTIMATE_SRC ?= $(METAL_SRC)
ESTIMATE_THREADS ?= 4
ESTIMATE_PERIOD ?= $(ECO_PERIOD)
ESTIMATE_PERIOD_NS = $(shell echo "scale=3; $(ESTIMATE_PERIOD) / 1000" | bc)
ESTIMATE_PARASITICS ?= auto
ESTIMATE_COMPARE ?=
ESTIMATE_LIBS = $(foreach vt,RVT LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
ESTIMATE_ENV = ESTIMATE_ODB=$(abspath $(ESTIMATE_ODB)) ESTIMATE_DIR=$(abspath $(ESTIMATE_DIR)) \
               ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) PERIOD=$(ESTIMATE_PERIOD) FLOW_HOME=$(FLOW_HOME)

power-estimate: THREADS = $(ESTIMATE_THREADS)
power-estimate:
	@[ -n "$(ESTIMATE_ODB)" ] && [ -f "$(ESTIMATE_ODB)" ] || { echo "power estimate: no ESTIMATE_ODB '$(ESTIMATE_ODB)'"; exit 1; }
	@[ -f $(ESTIMATE_SRC)/tb/cre_tb.sv ] || { echo "power estimate: no testbench in $(ESTIMATE_SRC), make metal-src first"; exit 1; }
	@rm -rf $(ESTIMATE_DIR) && mkdir -p $(ESTIMATE_DIR)
	@start=$$(date +%s); \
	echo "power estimate: netlist and tables of $(ESTIMATE_ODB), log in $(ESTIMATE_DIR)/netlist.log"; \
	$(ESTIMATE_ENV) $(PNR_RUN) scripts/power_netlist.tcl >$(ESTIMATE_DIR)/netlist.log 2>&1 || \
	    { tail -n 20 $(ESTIMATE_DIR)/netlist.log; echo "power estimate: no netlist"; exit 1; }; \
	grep -h '^power \(estimate\|tables\):' $(ESTIMATE_DIR)/netlist.log; \
	$(PYTHON) scripts/liberty_models.py $(ESTIMATE_DIR)/netlist.v $(ESTIMATE_DIR)/models.sv \
	    $(foreach lib,$(ESTIMATE_LIBS),--lib $(lib)) --skip fakeram_256x64 || exit 1; \
	printf '%s\n' $(abspath $(ESTIMATE_DIR))/models.sv $(abspath $(ESTIMATE_SRC))/tb/models/fakeram_256x64.sv \
	    $(abspath $(ESTIMATE_DIR))/netlist.v $(abspath $(ESTIMATE_SRC))/tb/cre_tb.sv >$(ESTIMATE_DIR)/sim.f; \
	echo "power estimate: sustained workload on the netlist at $(ESTIMATE_PERIOD) ps, log in $(ESTIMATE_DIR)/sim.log"; \
	$(ESTIMATE_SIM_RUN); status=$$?; \
	grep '^FIGURE\|^test workload' $(ESTIMATE_DIR)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(ESTIMATE_DIR)/sim.log | tail -n 1)" != "BENCH PASS" ] || \
	    [ ! -s $(ESTIMATE_DIR)/activity.saif ]; then \
	    tail -n 20 $(ESTIMATE_DIR)/sim.log; echo "power estimate: the workload failed on the netlist"; exit 1; fi; \
	echo "power estimate: simulated in $$(( $$(date +%s) - start )) s, power at TT, log in $(ESTIMATE_DIR)/power.log"; \
	$(ESTIMATE_ENV) $(PNR_RUN) scripts/power_estimate.tcl >$(ESTIMATE_DIR)/power.log 2>&1 || \
	    { tail -n 20 $(ESTIMATE_DIR)/power.log; echo "power estimate: power failed"; exit 1; }; \
	grep -h '^power estimate:' $(ESTIMATE_DIR)/power.log; \
	$(POWER_BREAKDOWN) --report $(ESTIMATE_DIR)/power_groups.json --instances $(ESTIMATE_DIR)/instances.tsv \
	    --clocks $(ESTIMATE_DIR)/clocks.tsv --fanout $(ESTIMATE_DIR)/fanout.tsv --clock-pins $(ESTIMATE_DIR)/clock_pins.tsv \
	    --json $(ESTIMATE_DIR)/breakdown.json $(if $(ESTIMATE_COMPARE),--compare $(ESTIMATE_COMPARE)) \
	    >$(ESTIMATE_DIR)/breakdown.txt; status=$$?; \
	cat $(ESTIMATE_DIR)/breakdown.txt; \
	echo "power estimate: took $$(( $$(date +%s) - start )) s, results in $(ESTIMATE_DIR)"; \
	exit $$status
