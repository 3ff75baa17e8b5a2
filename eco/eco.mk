# Timing ECO at 1.05 GHz

# The round reads the routed base revision and writes its own database, DEF, GDS, netlist and report under eco/ of
# the layout folder. The base is never written.
ECO_BASE ?= $(LAYOUT_DIR)/final
ECO_DIR ?= $(LAYOUT_DIR)/eco
ECO_PERIOD := 952
ECO_SCRIPTS := eco/round1.tcl flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl

# Repair margins in ps
# The base already meets the ECO period by the flow's timing, so the round aims 30 ps (about 3% of the period) past
# it at setup, which threshold swaps on the closest paths reach. Sign-off read hold about 1 ps worse than the flow at
# the worst SRAM input, where it missed, so hold is repaired to 5 ps. ECO_HOLD_ARGS carries the router's own
# options for hold repair from the tool settings, as CTS_ARGS does for the tree builder.
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_ARGS ?=
ECO_ENV = $(LAYOUT_ENV) PERIOD=$(ECO_PERIOD) ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'

.PHONY: eco eco-equiv eco-signoff

$(eval $(call content_stamp,eco,$(ECO_BASE).def $(ECO_SCRIPTS) $(LAYOUT_SDC),PERIOD=$(ECO_PERIOD) \
    SETUP=$(ECO_SETUP_MARGIN) HOLD=$(ECO_HOLD_MARGIN) HOLD_ARGS=$(ECO_HOLD_ARGS) DIR=$(ECO_DIR)))

# Round 1: sizes, threshold swaps and buffers on the routed base
$(ECO_DIR)/7_eco.odb: THREADS = $(LAYOUT_THREADS)
$(ECO_DIR)/7_eco.odb: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_DIR)
	@echo "eco: round 1 on $(ECO_BASE).odb at $(ECO_PERIOD) ps, $(LAYOUT_THREADS) threads, log in $(ECO_DIR)/round1.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR_RUN) eco/round1.tcl >$(ECO_DIR)/round1.log 2>&1 || \
	    { tail -n 30 $(ECO_DIR)/round1.log; echo "eco: round 1 failed"; exit 1; }; \
	echo "eco: round 1 took $$(( $$(date +%s) - start )) s"
	@grep -v '^cell ' $(ECO_DIR)/round1_report.txt

# GDS of the ECO layout
# The round writes the DEF, netlist and report with the database, so the steps below depend on the database.
$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(ECO_DIR)/7_eco.def -rd gds_file=$@ \
	    -rd flow_home=$(FLOW_HOME) >$(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -n 2 $(ECO_DIR)/gds.log

eco: $(ECO_DIR)/7_eco.gds

# Equivalence of the ECO netlist
# The RTL is frozen, so the ECO netlist is proved equal to it with the job that serves the routed base netlist.
eco-equiv: $(ECO_DIR)/7_eco.odb
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=eco EQUIV_NETLIST=$(ECO_DIR)/7_eco.v EQUIV_REMOVE=scan_out \
	    EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$(PHYSICAL_CELLS)"

# Sign-off of the ECO revision
eco-signoff: eco
	signoff run signoff/cre_eco.toml -D build=$(BUILD)

# Hand-off views of the ECO revision
.PHONY: handoff-eco

$(eval $(call handoff_views,eco,$(ECO_DIR)/7_eco.odb,$(ECO_DIR)/7_eco.spef,$(ECO_DIR)/7_eco.gds,$(ECO_PERIOD)))
