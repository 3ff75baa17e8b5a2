# Layout stages

LAYOUT_DIR ?= $(SYNTH_DIR)
LAYOUT_NETLIST ?= $(SYNTH_DIR)/synth.v
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_THREADS ?= 4
CTS_ARGS ?=
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) PERIOD=$(PERIOD) \
             FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp CTS_ARGS='$(CTS_ARGS)'

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/place.tcl flow/scan_stitch.tcl

LAYOUT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_LEF_DIR)/fakeram_256x64.lef
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                  --floorplan $(LAYOUT_DIR)/floorplan.json $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

.PHONY: floorplan place floorplan-check floorplan-check-bad picture cts route final gds

# Overflow left by the last global route of a stage's log
overflow = awk '/GRT-0096/ { found = 1 } found && /^Total/ { total = $$NF; found = 0 } END { print "global_route_overflow", total }'

# Run one stage, keeping its log
# The stage's threads are pinned, and the log's end is shown when it fails.
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) of $(LAYOUT_NETLIST), $(LAYOUT_THREADS) threads, log in $(LAYOUT_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(PNR_RUN) flow/$(1).tcl >$(LAYOUT_DIR)/$(1).log 2>&1 || \
	    { tail -n 30 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed"; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Floorplan, grid and scan swap
$(LAYOUT_DIR)/1_floorplan.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,floorplan)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# Placement, scan stitching and repair
$(LAYOUT_DIR)/2_place.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/1_floorplan.odb $(PLACE_SCRIPTS)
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
PICTURE_STAGE ?= 2_place
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(LAYOUT_DIR)/$(PICTURE_STAGE).png \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/picture.tcl >$(LAYOUT_DIR)/picture.log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).png"

# Clock tree, macro clocks and hold
CTS_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/cts.tcl

$(LAYOUT_DIR)/3_cts.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/2_place.odb $(CTS_SCRIPTS)
	$(call run_stage,cts)
	@cat $(LAYOUT_DIR)/cts_report.txt

cts: $(LAYOUT_DIR)/3_cts.odb

# Routing, fill and extraction
ROUTE_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/route.tcl

$(LAYOUT_DIR)/4_route.odb: THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/3_cts.odb $(ROUTE_SCRIPTS)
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
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
	    -rd flow_home=$(FLOW_HOME) >$(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 2 $(LAYOUT_DIR)/gds.log

gds: $(LAYOUT_DIR)/final.gds
