# Release 1.2: one-lane derivative

# Sources of the derivative
# The derivative is revision 1.1 at LANES = 1. Its sources are the patched copy of revision 1.1 with every patch of
# one_lane/ applied on top. The copy is also the derivative's working folder: it links the Makefile and the
# project's scripts, constraints and sign-off files, and its flow/ folder links every stage script of the project
# except the settings and the floorplan, which are the derivative's own (flow/one_lane/). A make run inside the copy
# therefore runs the project's stages on the derivative's RTL with the derivative's outline and floorplan.
ONE_LANE_DIR ?= $(BUILD)/one_lane
ONE_LANE_SRC = $(ONE_LANE_DIR)/src
ONE_LANE_PATCHES := $(sort $(wildcard one_lane/*.patch))
ONE_LANE_FLOW := flow/one_lane/settings.tcl flow/one_lane/floorplan.tcl
ONE_LANE_LINKED := Makefile eco one_lane scripts constraints signoff doc
ONE_LANE_STAGES := $(filter-out flow/settings.tcl flow/floorplan.tcl,$(wildcard flow/*.tcl flow/*.mk))

.PHONY: one-lane-src

$(eval $(call content_stamp,one_lane_src,$(PEAK_SRC)/applied $(PEAK_PATCHES) $(PEAK_COPIED) $(ONE_LANE_PATCHES),\
    DIR=$(ONE_LANE_SRC)))

$(ONE_LANE_SRC)/applied: $(STAMPS)/one_lane_src.hash
	@rm -rf $(ONE_LANE_SRC)
	@mkdir -p $(ONE_LANE_SRC)/flow
	@cd $(PEAK_SRC) && tar cf - design.json rtl model tb tests tools | tar xf - -C $(abspath $(ONE_LANE_SRC))
	@for patch in $(ONE_LANE_PATCHES); do \
	    echo "one lane: applying $$patch"; \
	    patch -d $(ONE_LANE_SRC) -p1 --quiet --no-backup-if-mismatch <$$patch || { echo "one lane: $$patch failed"; exit 1; }; \
	done
	@echo "one lane: writing the testbench cases from the model"
	@cd $(ONE_LANE_SRC) && $(PYTHON) model/gen_cases.py >gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@for name in $(ONE_LANE_LINKED); do ln -s $(CURDIR)/$$name $(ONE_LANE_SRC)/$$name; done
	@for file in $(ONE_LANE_STAGES); do ln -s $(CURDIR)/$$file $(ONE_LANE_SRC)/$$file; done
	@for file in $(ONE_LANE_FLOW); do ln -s $(CURDIR)/$$file $(ONE_LANE_SRC)/flow/$$(basename $$file); done
	@touch $@

one-lane-src: $(ONE_LANE_SRC)/applied
	@echo "one lane: sources and working folder in $(ONE_LANE_SRC)"

# Make inside the derivative's folder
# Every build of the derivative goes under ONE_LANE_DIR, at one lane and at the implementation period.
ONE_LANE_PERIOD := 952
ONE_LANE_MAKE = $(MAKE) --no-print-directory -C $(ONE_LANE_SRC) BUILD=$(abspath $(ONE_LANE_DIR)) LANES=1 \
                PERIOD=$(ONE_LANE_PERIOD) THREADS=$(THREADS) PYTHON=$(PYTHON)

.PHONY: one-lane-synth one-lane-place one-lane-route one-lane-gds

one-lane-synth: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) synth

one-lane-place: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) place

one-lane-route: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) route

one-lane-gds: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) gds

# Layout, checks and views of the derivative
# The derivative's database serves both speed grades. Its views are written at the implementation period into
# handoff/one_lane, and at the 1.00 GHz grade's period into handoff/one_lane_1000, each under a library name of its
# own, so that no view of the derivative shares its library's name with a view of the two-lane block.
ONE_LANE_LAYOUT = $(ONE_LANE_DIR)/cre
ONE_LANE_GRADE_PERIOD := 1000

# Layout of each release
# Release 1.3 takes the layout of the read-back round (eco/readback.mk), and release 1.2 the routed layout as it was
# signed off. STAGE names the layout within the layout folder, and CHECKS the folder of its own checks there.
ifeq ($(RELEASE),1.2)
ONE_LANE_STAGE = final
ONE_LANE_SPEF = 4_route.spef
ONE_LANE_CHECKS = checks
ONE_LANE_FINAL_TARGET = gds
ONE_LANE_EQUIV_TARGET = equiv-route
else
ONE_LANE_STAGE = eco/9_readback
ONE_LANE_SPEF = eco/9_readback.spef
ONE_LANE_CHECKS = eco/checks
ONE_LANE_FINAL_TARGET = readback
ONE_LANE_EQUIV_TARGET = readback-equiv
endif

$(eval $(call handoff_views,one_lane,$(LAYOUT_DIR)/$(ONE_LANE_STAGE).odb,$(LAYOUT_DIR)/$(ONE_LANE_SPEF),\
    $(LAYOUT_DIR)/$(ONE_LANE_STAGE).gds,$(ONE_LANE_PERIOD)))
$(eval $(call handoff_views,one_lane_1000,$(LAYOUT_DIR)/$(ONE_LANE_STAGE).odb,$(LAYOUT_DIR)/$(ONE_LANE_SPEF),\
    $(LAYOUT_DIR)/$(ONE_LANE_STAGE).gds,$(ONE_LANE_GRADE_PERIOD)))

.PHONY: one-lane one-lane-final one-lane-readback one-lane-handoff one-lane-handoff-check one-lane-grade \
        one-lane-grade-bad one-lane-checks one-lane-equiv one-lane-early one-lane-ci one-lane-pictures

one-lane: one-lane-final one-lane-handoff

one-lane-final: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) $(ONE_LANE_FINAL_TARGET)

one-lane-readback: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) readback

one-lane-handoff: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) handoff-one_lane handoff-one_lane_1000

# Read-back of the views of both periods against flat timing
one-lane-handoff-check: one-lane-handoff
	@cd $(ONE_LANE_SRC) && status=0; \
	for views in one_lane one_lane_1000; do \
	    $(HANDOFF_CHECK) --views $(abspath $(ONE_LANE_LAYOUT))/handoff/$$views --corners $(HANDOFF_CORNERS) \
	        --out $(abspath $(ONE_LANE_LAYOUT))/handoff/check/$$views || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "one-lane-handoff-check: FAIL"; exit 1; fi; \
	echo "one-lane-handoff-check: PASS, views of both periods at every corner"

# Timing of the database with the 1.00 GHz grade's constraints
# The derivative is signed off at 952 ps only. This times its netlist and extraction flat at 1000 ps, setup, hold
# and every port group at SS and FF, and fails on any negative slack.
GRADE_TIMING = $(PYTHON) scripts/grade_timing.py --sdc $(LAYOUT_SDC) --threads $(CHECK_THREADS)

one-lane-grade: one-lane-handoff
	@cd $(ONE_LANE_SRC) && $(GRADE_TIMING) --views $(abspath $(ONE_LANE_LAYOUT))/handoff/one_lane_1000 \
	    --period $(ONE_LANE_GRADE_PERIOD) --out $(abspath $(ONE_LANE_LAYOUT))/grade_1000

# Show the grade timing failing where the period leaves no room
# At 600 ps the register paths of the core clock can't close, so setup must fail and the target fails if it passes.
one-lane-grade-bad: one-lane-handoff
	@cd $(ONE_LANE_SRC) && if $(GRADE_TIMING) --views $(abspath $(ONE_LANE_LAYOUT))/handoff/one_lane_1000 --period 600 \
	    --corners ss --out $(abspath $(ONE_LANE_LAYOUT))/grade_bad >$(abspath $(ONE_LANE_LAYOUT))/grade_bad.log; then \
	    cat $(abspath $(ONE_LANE_LAYOUT))/grade_bad.log; echo "one-lane-grade-bad: the check passed at 600 ps"; exit 1; fi
	@grep -q '^FAIL ss all setup' $(ONE_LANE_LAYOUT)/grade_bad.log || \
	    { tail -n 5 $(ONE_LANE_LAYOUT)/grade_bad.log; echo "one-lane-grade-bad: the check failed for another reason"; exit 1; }
	@grep '^FAIL ss all setup' $(ONE_LANE_LAYOUT)/grade_bad.log
	@echo "one-lane-grade-bad: the check failed as it should"

# The project's own checks on the derivative's layout
# The read-back of the views may stand open under its key in the pending list, and a listed key whose check passes
# fails, so that the row is taken out. Release 1.2 was signed off with the read-back open under that row, which
# release 1.3's read-back round closed, so RELEASE=1.2 takes the row as listed.
ONE_LANE_READBACK_KEY := one_lane_handoff_check
ONE_LANE_READBACK_LISTED = $(if $(filter 1.2,$(RELEASE)),echo 1,\
    awk -v key=$(ONE_LANE_READBACK_KEY) '$$1 == key { found = 1 } END { print found + 0 }' $(PENDING) 2>/dev/null)

one-lane-checks: one-lane-final
	@status=0; \
	$(ONE_LANE_MAKE) checks CHECK_DEF=$(abspath $(ONE_LANE_LAYOUT))/$(ONE_LANE_STAGE).def \
	    CHECKS_DIR=$(abspath $(ONE_LANE_LAYOUT))/$(ONE_LANE_CHECKS) || status=1; \
	listed=$$($(ONE_LANE_READBACK_LISTED)); \
	if $(MAKE) --no-print-directory one-lane-handoff-check; then \
	    if [ "$$listed" = 1 ]; then echo "FAIL $(ONE_LANE_READBACK_KEY): passes but is listed in $(PENDING)"; status=1; fi; \
	elif [ "$$listed" = 1 ]; then \
	    echo "OPEN $(ONE_LANE_READBACK_KEY): listed in $(if $(filter 1.2,$(RELEASE)),release 1.2's pending list,$(PENDING))"; \
	else status=1; fi; \
	$(MAKE) --no-print-directory one-lane-grade || status=1; \
	if [ $$status -ne 0 ]; then echo "one-lane-checks: FAIL"; exit 1; fi; \
	echo "one-lane-checks: PASS"

# Equivalence of the release's netlist with the derivative's RTL
one-lane-equiv: one-lane-final
	@$(ONE_LANE_MAKE) $(ONE_LANE_EQUIV_TARGET)

# Constraints and taps on the placed database
one-lane-early: one-lane-place
	signoff run signoff/cre_one_lane.toml --early $(ONE_LANE_LAYOUT)/2_place.def --out $(ONE_LANE_DIR)/signoff-early

# Flow job of CI: the layout through routing and GDS with its gates
one-lane-ci: $(ONE_LANE_SRC)/applied
	@$(ONE_LANE_MAKE) ci-flow

# Pictures of the derivative for the documents
one-lane-pictures: one-lane-gds
	@mkdir -p doc/images
	$(PYTHON) scripts/region_picture.py --def $(ONE_LANE_LAYOUT)/final.def --floorplan $(ONE_LANE_LAYOUT)/floorplan.json \
	    $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --width $(README_PICTURE_WIDTH) --png doc/images/layout_one_lane.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ONE_LANE_LAYOUT)/final.def PICTURE_PNG=doc/images/layout_one_lane_routed.png \
	    PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/picture.tcl \
	    >$(ONE_LANE_LAYOUT)/picture.log 2>&1 || { tail -n 20 $(ONE_LANE_LAYOUT)/picture.log; exit 1; }
	@ls -l doc/images/layout_one_lane*.png

# Show the floorplan check failing on a grown outline
# The case keeps the ratio and grows the die, so the fixed outline must fail, and the pins, which no longer lie on
# the die's edges, may fail too. The target fails if the check passes, or fails for another reason.
ONE_LANE_BAD_OUTLINE = tests/cases/floorplan/grown_outline.sed
ONE_LANE_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                           --floorplan $(abspath $(ONE_LANE_LAYOUT))/floorplan.json $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

.PHONY: one-lane-outline-bad

one-lane-outline-bad: one-lane-gds
	@sed -f $(ONE_LANE_BAD_OUTLINE) $(ONE_LANE_LAYOUT)/final.def >$(ONE_LANE_LAYOUT)/bad_outline.def
	@cmp -s $(ONE_LANE_LAYOUT)/bad_outline.def $(ONE_LANE_LAYOUT)/final.def && \
	    { echo "one-lane-outline-bad: the case left the outline as it is"; exit 1; } || true
	@cd $(ONE_LANE_SRC) && if $(ONE_LANE_CHECK_FLOORPLAN) --def $(abspath $(ONE_LANE_LAYOUT))/bad_outline.def \
	    >$(abspath $(ONE_LANE_LAYOUT))/bad_outline.log; then \
	    cat $(abspath $(ONE_LANE_LAYOUT))/bad_outline.log; echo "one-lane-outline-bad: the check passed a grown outline"; exit 1; fi
	@grep '^FAIL' $(ONE_LANE_LAYOUT)/bad_outline.log
	@grep -q '^FAIL fixed outline' $(ONE_LANE_LAYOUT)/bad_outline.log && \
	    ! grep '^FAIL' $(ONE_LANE_LAYOUT)/bad_outline.log | grep -qv '^FAIL fixed outline\|^FAIL pin sides' || \
	    { echo "one-lane-outline-bad: the check failed for another reason"; exit 1; }
	@rm -f $(ONE_LANE_LAYOUT)/bad_outline.def
	@echo "one-lane-outline-bad: the check failed as it should"
include one_lane/tests.mk
