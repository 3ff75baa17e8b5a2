# Layout stages

LAYOUT_DIR ?= $(SYNTH_DIR)
LAYOUT_NETLIST ?= $(SYNTH_DIR)/synth.v
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_THREADS ?= 4
CTS_ARGS ?=
PIN_REFERENCE_DEF ?=
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) PERIOD=$(PERIOD) \
             FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp CTS_ARGS='$(CTS_ARGS)' PIN_REFERENCE_DEF=$(PIN_REFERENCE_DEF)

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/place.tcl flow/scan_stitch.tcl

LAYOUT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_LEF_DIR)/fakeram_256x64.lef
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                  --floorplan $(LAYOUT_DIR)/floorplan.json $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

.PHONY: floorplan place floorplan-check floorplan-check-bad picture cts route final gds handoff \
        flow-gate flow-gate-bad ci-flow

# Overflow left by the last global route of a stage's log
overflow = awk '/GRT-0096/ { found = 1 } found && /^Total/ { total = $$NF; found = 0 } END { print "global_route_overflow", total }'

# Run one stage, keeping its log
# The stage's threads are pinned, and the log's end is shown when it fails.
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) of $(LAYOUT_NETLIST), $(THREADS) threads, log in $(LAYOUT_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(PNR_RUN) flow/$(1).tcl >$(LAYOUT_DIR)/$(1).log 2>&1 || \
	    { tail -n 30 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed"; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Stage stamps
# Each stage hangs on the content of its scripts and of the stage before it, so a new date alone redoes nothing.
LAYOUT_STAMP_VARS = PERIOD=$(PERIOD) SDC=$(LAYOUT_SDC) DIR=$(LAYOUT_DIR)

# Floorplan, grid and scan swap
# PIN_REFERENCE_DEF names a layout whose pins the floorplan copies instead of placing its own.
$(eval $(call content_stamp,layout_floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS) $(PIN_REFERENCE_DEF),\
    $(LAYOUT_STAMP_VARS)))
$(LAYOUT_DIR)/1_floorplan.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/layout_floorplan.hash
	$(call run_stage,floorplan)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# Placement, scan stitching and repair
$(eval $(call content_stamp,layout_place,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SDC) $(PLACE_SCRIPTS),$(LAYOUT_STAMP_VARS)))
$(LAYOUT_DIR)/2_place.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/2_place.odb: $(STAMPS)/layout_place.hash
	$(call run_stage,place)
	@$(overflow) $(LAYOUT_DIR)/place.log >>$(LAYOUT_DIR)/place_report.txt
	@cat $(LAYOUT_DIR)/place_report.txt

place: $(LAYOUT_DIR)/2_place.odb

# Floorplan and scan targets on the placed design, or on the stage that CHECK_STAGE names
CHECK_STAGE ?= 2_place
floorplan-check: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	$(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/$(CHECK_STAGE).def

# Show the check failing on a known bad placement
# The case flips one macro and moves a pixel pin to a power layer. The target fails if the check passes.
floorplan-check-bad: $(LAYOUT_DIR)/2_place.odb
	@sed -f tests/cases/floorplan/bad_placement.sed $(LAYOUT_DIR)/2_place.def >$(LAYOUT_DIR)/bad_place.def
	@if $(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/bad_place.def >$(LAYOUT_DIR)/bad_place.log; then \
	    cat $(LAYOUT_DIR)/bad_place.log; echo "floorplan-check-bad: the check passed a bad placement"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_DIR)/bad_place.log
	@grep -q '^FAIL macro orientation' $(LAYOUT_DIR)/bad_place.log && grep -q '^FAIL pin sides' $(LAYOUT_DIR)/bad_place.log || \
	    { echo "floorplan-check-bad: the check failed for another reason"; exit 1; }
	@echo "floorplan-check-bad: the check failed as it should"

# Layout picture of a stage, the placement unless PICTURE_STAGE names another
# PICTURE_WIDTH sets the picture's width in pixels.
PICTURE_STAGE ?= 2_place
PICTURE_WIDTH ?= 1600
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(LAYOUT_DIR)/$(PICTURE_STAGE).png \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/picture.tcl \
	    >$(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).png, $(PICTURE_WIDTH) pixels wide"

# Clock tree, macro clocks and hold
CTS_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/cts.tcl flow/macro_clocks.tcl

$(eval $(call content_stamp,layout_cts,$(LAYOUT_DIR)/2_place.odb $(LAYOUT_SDC) $(CTS_SCRIPTS),$(LAYOUT_STAMP_VARS) CTS_ARGS=$(CTS_ARGS)))
$(LAYOUT_DIR)/3_cts.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/3_cts.odb: $(STAMPS)/layout_cts.hash
	$(call run_stage,cts)
	@cat $(LAYOUT_DIR)/cts_report.txt

cts: $(LAYOUT_DIR)/3_cts.odb

# Routing, fill and extraction
ROUTE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/route.tcl flow/macro_clocks.tcl

$(eval $(call content_stamp,layout_route,$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_SDC) $(ROUTE_SCRIPTS),$(LAYOUT_STAMP_VARS)))
$(LAYOUT_DIR)/4_route.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/4_route.odb: $(STAMPS)/layout_route.hash
	$(call run_stage,route)
	@$(overflow) $(LAYOUT_DIR)/route.log >>$(LAYOUT_DIR)/route_report.txt
	@cat $(LAYOUT_DIR)/route_report.txt

route: $(LAYOUT_DIR)/4_route.odb

# Final database and DEF
# The routed stage already holds fill, so the final views are its copies under the names that sign-off reads.
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/4_route.odb
	cp $(LAYOUT_DIR)/4_route.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/final.def

final: $(LAYOUT_DIR)/final.def

# GDS from the final DEF and the cells' layouts
$(eval $(call content_stamp,layout_gds,$(LAYOUT_DIR)/final.def scripts/gds_merge.py,DIR=$(LAYOUT_DIR)))
$(LAYOUT_DIR)/final.gds: $(STAMPS)/layout_gds.hash
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
	    -rd flow_home=$(FLOW_HOME) >$(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 2 $(LAYOUT_DIR)/gds.log

gds: $(LAYOUT_DIR)/final.gds

# Hand-off views
# Each revision gets a folder of its own under handoff/: the base at 1000 ps from the routed database here, the ECO
# revision at its own period from the round's database (eco/eco.mk). Each timing view is written in a session that
# reads its corner alone, because with several corners loaded every view gets the slow clock to output. The kit's
# extraction rules have one model, so one SPEF serves every corner.
HANDOFF_ROOT = $(LAYOUT_DIR)/handoff
HANDOFF_PERIOD ?= 1000
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_THREADS ?= 3
HANDOFF_SCRIPTS := flow/handoff.tcl flow/timing_view.tcl scripts/read_cell_libraries.tcl flow/settings.tcl flow/libraries.tcl \
                   $(LAYOUT_SDC)

.PHONY: handoff handoff-base handoff-check handoff-check-bad

# Views of one revision
# Use: $(eval $(call handoff_views,NAME,DATABASE,SPEF,GDS,PERIOD)). The GDS must have a rule that builds the other
# two first. The views are written again only when the content of these files or of the scripts changes.
define handoff_views
$(STAMPS)/handoff_$(1).hash: FORCE $(4)
	@$(STAMP) $$@ $(2) $(3) $(4) $(HANDOFF_SCRIPTS) --vars "PERIOD=$(5) CORNERS=$(HANDOFF_CORNERS)"

$(HANDOFF_ROOT)/$(1)/views.sha256: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_ROOT)/$(1)/views.sha256: $(STAMPS)/handoff_$(1).hash
	@rm -rf $(HANDOFF_ROOT)/$(1)
	@mkdir -p $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/logs
	@echo "handoff: $(1) views of $(2) at $(5) ps into $(HANDOFF_ROOT)/$(1)"
	@cp $(4) $(HANDOFF_ROOT)/$(1)/cre_top.gds
	@cp $(3) $(HANDOFF_ROOT)/$(1)/cre_top.spef
	@$(LAYOUT_ENV) PERIOD=$(5) HANDOFF_DB=$(2) HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) \
	    $$(PNR_RUN) flow/handoff.tcl >$(HANDOFF_ROOT)/logs/$(1).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_ROOT)/logs/$(1).log; echo "handoff: $(1) views failed"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $(1) timing view at $$$$corner"; \
	    $(LAYOUT_ENV) PERIOD=$(5) HANDOFF_DB=$(2) HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) HANDOFF_CORNER=$$$$corner \
	        HANDOFF_SPEF=$(HANDOFF_ROOT)/$(1)/cre_top.spef HANDOFF_LIBRARY=cre_top_$(1) \
	        $$(PNR_RUN) flow/timing_view.tcl >$(HANDOFF_ROOT)/logs/$(1)_$$$$corner.log 2>&1 || \
	        { tail -n 20 $(HANDOFF_ROOT)/logs/$(1)_$$$$corner.log; echo "handoff: $(1) $$$$corner view failed"; exit 1; }; \
	done
	@cd $(HANDOFF_ROOT)/$(1) && sha256sum cre_top* >views.sha256.part && mv views.sha256.part views.sha256
	@ls -l $(HANDOFF_ROOT)/$(1)

handoff-$(1): $(HANDOFF_ROOT)/$(1)/views.sha256
endef

# Base revision
$(eval $(call handoff_views,base,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/4_route.spef,$(LAYOUT_DIR)/final.gds,$(HANDOFF_PERIOD)))

handoff: handoff-base handoff-eco
	@echo "handoff: views of both revisions in $(HANDOFF_ROOT)/base and $(HANDOFF_ROOT)/eco"

# Read-back check of the timing views
# Each view is timed in a wrapper that holds the block as its library cell, with the revision's constraints, and
# its worst slack per port group is held to flat timing of the hand-off netlist and SPEF at the same corner. The
# tolerance is 1.5% of the longest port path at SS (the register port's address decode, about 400 ps), by which
# the engine that writes the views and OpenSTA may differ in delay calculation. The views alone keep within 1 ps.
HANDOFF_CHECK_DIR = $(HANDOFF_ROOT)/check
HANDOFF_TOLERANCE ?= 6
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --sdc $(LAYOUT_SDC) --tolerance $(HANDOFF_TOLERANCE) \
                --threads $(HANDOFF_THREADS)

handoff-check: handoff-base handoff-eco
	@status=0; \
	for revision in base eco; do \
	    $(HANDOFF_CHECK) --views $(HANDOFF_ROOT)/$$revision --corners $(HANDOFF_CORNERS) \
	        --out $(HANDOFF_CHECK_DIR)/$$revision || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: PASS, both revisions at every corner"

# Show the check failing on a view whose hold constraints were moved
# The case takes 10 ps off every hold constraint of the base's fast view, so the view hides 10 ps of hold at every
# input group. The target fails if the check passes, or fails on anything else.
HANDOFF_BAD_CASE = tests/cases/handoff/hold_shift.txt

handoff-check-bad: handoff-base
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	@$(PYTHON) scripts/liberty_shift.py --case $(HANDOFF_BAD_CASE) $(HANDOFF_ROOT)/base/cre_top_ff.lib \
	    $(HANDOFF_CHECK_DIR)/bad/cre_top_ff.lib
	@if $(HANDOFF_CHECK) --views $(HANDOFF_ROOT)/base --corners ff --view-lib ff=$(HANDOFF_CHECK_DIR)/bad/cre_top_ff.lib \
	    --out $(HANDOFF_CHECK_DIR)/bad >$(HANDOFF_CHECK_DIR)/bad/check.log; then \
	    cat $(HANDOFF_CHECK_DIR)/bad/check.log; echo "handoff-check-bad: the check passed a shifted view"; exit 1; fi
	@grep '^FAIL\|^PASS' $(HANDOFF_CHECK_DIR)/bad/check.log
	@for group in px_in stream_tready s_axi_in rst_n; do \
	    awk -v group=$$group '$$1 == "FAIL" && $$2 == "ff" && $$3 == group && $$4 == "hold" && $$10 > 9 && $$10 < 11 \
	        { found = 1 } END { exit !found }' $(HANDOFF_CHECK_DIR)/bad/check.log || \
	        { echo "handoff-check-bad: no 10 ps hold failure at $$group"; exit 1; }; \
	done
	@[ $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/bad/check.log) -eq 4 ] || \
	    { echo "handoff-check-bad: the check failed for another reason"; exit 1; }
	@echo "handoff-check-bad: the check failed as it should"

# Gate on the routed layout
# The gate reads the route stage's own report and the router's DRC file. Slack misses may stand in the pending list.
FLOW_GATE = $(PYTHON) scripts/flow_gate.py
PENDING ?= signoff/pending

flow-gate: $(LAYOUT_DIR)/final.def
	$(FLOW_GATE) --report $(LAYOUT_DIR)/route_report.txt --drc $(LAYOUT_DIR)/route_drc.rpt --pending $(PENDING) \
	    --synth-count $(SYNTH_DIR)/synth_count.txt

# Show the gate failing on a doctored report
# The case has two router faults, an unrouted net, an unconnected ground and negative setup and hold slack, with
# hold listed in the case's own pending list. The target fails if the gate passes or fails for another reason.
flow-gate-bad:
	@mkdir -p $(LAYOUT_DIR)
	@if $(FLOW_GATE) --report tests/cases/flow_gate/route_report.txt --drc tests/cases/flow_gate/route_drc.rpt \
	    --pending tests/cases/flow_gate/pending >$(LAYOUT_DIR)/flow_gate_bad.log; then \
	    cat $(LAYOUT_DIR)/flow_gate_bad.log; echo "flow-gate-bad: the gate passed a bad layout"; exit 1; fi
	@grep '^FAIL\|^OPEN' $(LAYOUT_DIR)/flow_gate_bad.log
	@for line in 'FAIL flow_router_drc' 'FAIL flow_unrouted_nets' 'FAIL flow_supply_VSS' 'FAIL flow_setup_slack' \
	             'OPEN flow_hold_slack'; do \
	    grep -q "^$$line" $(LAYOUT_DIR)/flow_gate_bad.log || { echo "flow-gate-bad: no '$$line'"; exit 1; }; \
	done
	@echo "flow-gate-bad: the gate failed as it should"

# Flow job of CI
# Builds the full design through the GDS, holds the placement to the floorplan targets, shows that check failing on
# a bad placement, and gates the routed layout.
ci-flow:
	@$(MAKE) --no-print-directory gds
	@$(MAKE) --no-print-directory floorplan-check CHECK_STAGE=2_place
	@$(MAKE) --no-print-directory floorplan-check-bad
	@$(MAKE) --no-print-directory flow-gate
	@$(MAKE) --no-print-directory flow-gate-bad
