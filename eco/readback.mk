# Timing ECO of the one-lane derivative's slow nets

# The round runs in the derivative's folder, on its routed layout, and writes its own database under eco/ of the
# layout folder. Its touched limit is a share of the derivative's instances.
READBACK_DIR = $(LAYOUT_DIR)/eco
READBACK_FINAL = $(READBACK_DIR)/9_readback

# Hold margin just under zero
# The layout already meets hold with 9.8 ps at FF, and the hold repair pads every end that meets hold narrowly when
# its margin is zero or more, which here added 32 buffers to a round of one resize.
READBACK_HOLD_MARGIN ?= -0.1
READBACK_BASE_INSTANCES ?= 70692

.PHONY: readback

$(STAMPS)/readback.hash: FORCE $(LAYOUT_DIR)/final.def
	@$(STAMP) $@ $(LAYOUT_DIR)/final.def eco/readback.tcl $(FAST_SCRIPTS) \
	    --vars "PERIOD=$(PERIOD) HOLD=$(READBACK_HOLD_MARGIN) DIR=$(READBACK_DIR)"

$(READBACK_FINAL).odb: THREADS = $(LAYOUT_THREADS)
$(READBACK_FINAL).odb: $(STAMPS)/readback.hash
	@mkdir -p $(READBACK_DIR)
	@echo "eco: read-back round on $(LAYOUT_DIR)/final.odb at $(PERIOD) ps, log in $(READBACK_DIR)/readback.log"
	@$(LAYOUT_ENV) ECO_BASE=$(LAYOUT_DIR)/final ECO_OUT=$(READBACK_FINAL) ECO_ROUND=readback ECO_SETUP_MARGIN=0 \
	    ECO_HOLD_MARGIN=$(READBACK_HOLD_MARGIN) ECO_TOUCHED_EARLIER=0 ECO_TOUCHED_BASE=$(READBACK_BASE_INSTANCES) \
	    $(PNR_RUN) eco/readback.tcl >$(READBACK_DIR)/readback.log 2>&1 || \
	    { tail -n 30 $(READBACK_DIR)/readback.log; echo "eco: read-back round failed"; exit 1; }
	@grep -v '^cell ' $(READBACK_FINAL)_report.txt | grep -v '_ps 0.0$$'

$(READBACK_FINAL).gds: $(READBACK_FINAL).odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(READBACK_FINAL).def -rd gds_file=$@ \
	    -rd flow_home=$(FLOW_HOME) >$(READBACK_DIR)/gds.log 2>&1 || { tail -n 20 $(READBACK_DIR)/gds.log; exit 1; }
	@tail -n 2 $(READBACK_DIR)/gds.log

readback: $(READBACK_FINAL).gds

# Equivalence of the round's netlist with the derivative's RTL
.PHONY: readback-equiv

readback-equiv: $(READBACK_FINAL).odb
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=readback EQUIV_NETLIST=$(READBACK_FINAL).v EQUIV_REMOVE=scan_out \
	    EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$(PHYSICAL_CELLS)"
