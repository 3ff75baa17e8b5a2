# Release 1.4: metal-only fix on both spare-cell bases

# Each fix reads its spare base and never writes it. Its patch is found on the base by query: the slack of the nets
# that the change joins, then the connections and the spare cells that take them.
METAL_DIR ?= $(BUILD)/metal
METAL_SCRIPTS := eco/metal.tcl flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl $(LAYOUT_SDC)
METAL_LIBS = $(call slow_libs,LVT SLVT)
METAL_CHANGED_LAYERS := M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_DIFF = klayout -zz -r scripts/mask_diff.py -rd flow_home=$(FLOW_HOME)

# Metal-only fix on a spare base
# Use: $(eval $(call metal_fix,NAME,PERIOD)). NAME is the spare base's folder name, base or eco.
define metal_fix
$(METAL_DIR)/$(1)/paths_before.txt: $(SPARE_DIR)/$(1)/10_spare.odb eco/metal_paths.tcl
	@mkdir -p $(METAL_DIR)/$(1)
	@$(LAYOUT_ENV) PERIOD=$(2) PATHS_DB=$(SPARE_DIR)/$(1)/10_spare PATHS_OUT=$$@ \
	    $(PNR_RUN) eco/metal_paths.tcl >$(METAL_DIR)/$(1)/paths_before.log 2>&1 || \
	    { tail -n 20 $(METAL_DIR)/$(1)/paths_before.log; echo "metal: slack of the joined nets failed"; exit 1; }

$(METAL_DIR)/$(1)/patch.txt: $(METAL_DIR)/$(1)/paths_before.txt scripts/metal_patch.py scripts/eco_cones.py
	$(PYTHON) scripts/metal_patch.py --netlist $(SPARE_DIR)/$(1)/10_spare.v --def $(SPARE_DIR)/$(1)/10_spare.def \
	    $(foreach lib,$(METAL_LIBS),--lib $(lib)) --slack $(METAL_DIR)/$(1)/paths_before.txt --patch $$@

$(STAMPS)/metal_$(1).hash: FORCE $(METAL_DIR)/$(1)/patch.txt
	@$(STAMP) $$@ $(SPARE_DIR)/$(1)/10_spare.def $(METAL_DIR)/$(1)/patch.txt $(METAL_SCRIPTS) \
	    --vars "PERIOD=$(2) DIR=$(METAL_DIR)/$(1)"

$(METAL_DIR)/$(1)/11_metal.odb: THREADS = $(LAYOUT_THREADS)
$(METAL_DIR)/$(1)/11_metal.odb: $(STAMPS)/metal_$(1).hash
	@echo "eco: metal-only fix on $(SPARE_DIR)/$(1)/10_spare.odb at $(2) ps, $$(THREADS) threads," \
	    "log in $(METAL_DIR)/$(1)/metal.log"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) PERIOD=$(2) METAL_BASE=$(SPARE_DIR)/$(1)/10_spare METAL_OUT=$(METAL_DIR)/$(1)/11_metal \
	    METAL_PATCH=$(METAL_DIR)/$(1)/patch.txt $(PNR_RUN) eco/metal.tcl >$(METAL_DIR)/$(1)/metal.log 2>&1 || \
	    { tail -n 30 $(METAL_DIR)/$(1)/metal.log; echo "eco: metal-only fix failed"; exit 1; }; \
	echo "eco: metal-only fix took $$$$(( $$$$(date +%s) - start )) s"
	@grep -v '^net \|^slack ' $(METAL_DIR)/$(1)/11_metal_report.txt

$(METAL_DIR)/$(1)/paths_after.txt: $(METAL_DIR)/$(1)/11_metal.odb eco/metal_paths.tcl
	@$(LAYOUT_ENV) PERIOD=$(2) PATHS_DB=$(METAL_DIR)/$(1)/11_metal PATHS_OUT=$$@ \
	    $(PNR_RUN) eco/metal_paths.tcl >$(METAL_DIR)/$(1)/paths_after.log 2>&1 || \
	    { tail -n 20 $(METAL_DIR)/$(1)/paths_after.log; echo "metal: slack of the joined nets failed"; exit 1; }

$(METAL_DIR)/$(1)/11_metal.gds: $(METAL_DIR)/$(1)/11_metal.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(METAL_DIR)/$(1)/11_metal.def -rd gds_file=$$@ \
	    -rd flow_home=$(FLOW_HOME) >$(METAL_DIR)/$(1)/gds.log 2>&1 || { tail -n 20 $(METAL_DIR)/$(1)/gds.log; exit 1; }
	@tail -n 2 $(METAL_DIR)/$(1)/gds.log

# Mask layers that the fix changed, from both GDS files
$(METAL_DIR)/$(1)/masks.txt: $(METAL_DIR)/$(1)/11_metal.gds $(SPARE_DIR)/$(1)/10_spare.gds scripts/mask_diff.py
	@$(MASK_DIFF) -rd old_gds=$(SPARE_DIR)/$(1)/10_spare.gds -rd new_gds=$(METAL_DIR)/$(1)/11_metal.gds \
	    -rd allowed="$(METAL_CHANGED_LAYERS)" -rd report=$$@.part >$(METAL_DIR)/$(1)/masks.log 2>&1; status=$$$$?; \
	    cat $(METAL_DIR)/$(1)/masks.log; [ $$$$status -eq 0 ] && mv $$@.part $$@

.PHONY: metal-$(1) metal-masks-$(1) metal-equiv-$(1) spare-kept-$(1)

metal-$(1): $(METAL_DIR)/$(1)/11_metal.gds $(METAL_DIR)/$(1)/paths_after.txt
metal-masks-$(1): $(METAL_DIR)/$(1)/masks.txt

# The fix's netlist against metal revision 1's RTL, as synthesized
metal-equiv-$(1): $(METAL_DIR)/$(1)/11_metal.odb $(METAL_SYNTH)/synth.v
	@$$(MAKE) --no-print-directory equiv EQUIV_NAME=metal_$(1) SYNTH_DIR=$(METAL_SYNTH) \
	    EQUIV_NETLIST=$(METAL_DIR)/$(1)/11_metal.v EQUIV_REMOVE=scan_out EQUIV_VT="LVT SLVT" \
	    EQUIV_IGNORED="$$(PHYSICAL_CELLS)"
endef

$(eval $(call metal_fix,base,$(HANDOFF_PERIOD)))
$(eval $(call metal_fix,eco,$(ECO_PERIOD)))

# Each spare base against the 1.1 netlist that it was made from, whole
# SPARE_KEPT_NETLIST puts another netlist in place of the spare base's.
SPARE_KEPT_DIR ?= equiv_kept
SPARE_KEPT_NETLIST ?=

define spare_kept
spare-kept-$(1): $(SPARE_DIR)/$(1)/10_spare.odb
	@dir=$$$$(mkdir -p $(SPARE_DIR)/$(1)/$$(SPARE_KEPT_DIR) && realpath $(SPARE_DIR)/$(1)/$$(SPARE_KEPT_DIR)); \
	rm -rf $$$$dir/in; mkdir -p $$$$dir/in; \
	netlist=$$(or $$(SPARE_KEPT_NETLIST),$(SPARE_DIR)/$(1)/10_spare.v); \
	echo "equivalence: $$$$netlist against $(2).v"; \
	$$(MAKE) --no-print-directory -s peak-reference EQUIV_DIR=$$$$dir EQUIV_REMOVE=scan_out || exit 1; \
	$$(PYTHON) scripts/remove_ports.py $(2).v $$$$dir/in/ref.v --port scan_out >/dev/null && \
	$$(PYTHON) scripts/remove_ports.py $$$$netlist $$$$dir/in/netlist.v --port scan_out >/dev/null || exit 1; \
	$$(MAKE) --no-print-directory -s peak-job EQUIV_DIR=$$$$dir EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$$(PHYSICAL_CELLS)" \
	    EQUIV_STAGES=$(SYNTH_DIR)/stages || exit 1; \
	$$(MAKE) --no-print-directory -s peak-check EQUIV_DIR=$$$$dir
endef

$(eval $(call spare_kept,base,$(PEAK_BASE_DIR)/8_peak))
$(eval $(call spare_kept,eco,$(PEAK_ECO_DIR)/8_peak))

.PHONY: metal metal-masks metal-equiv spare-kept metal-masks-bad

metal: metal-base metal-eco
metal-masks: metal-masks-base metal-masks-eco
metal-equiv: metal-equiv-base metal-equiv-eco
spare-kept: spare-kept-base spare-kept-eco

# Show the mask comparison failing where the base layers differ
# The spare base against the 1.1 layout that it was made from differs in the spare cells' base layers. The target
# fails if the comparison passes, or fails without naming a base layer.
metal-masks-bad: $(SPARE_DIR)/base/10_spare.gds $(PEAK_BASE_DIR)/8_peak.gds
	@mkdir -p $(METAL_DIR)/base/bad
	@if $(MASK_DIFF) -rd old_gds=$(PEAK_BASE_DIR)/8_peak.gds -rd new_gds=$(SPARE_DIR)/base/10_spare.gds \
	    -rd allowed="$(METAL_CHANGED_LAYERS)" -rd report=$(METAL_DIR)/base/bad/masks.txt \
	    >$(METAL_DIR)/base/bad/masks.log 2>&1; then \
	    cat $(METAL_DIR)/base/bad/masks.log; echo "metal-masks-bad: the comparison passed new cells"; exit 1; fi
	@grep 'NOT ALLOWED\|FAIL' $(METAL_DIR)/base/bad/masks.log
	@grep -q '^mask diff: M1 (19/0) differs .* NOT ALLOWED' $(METAL_DIR)/base/bad/masks.log || \
	    { echo "metal-masks-bad: the comparison failed for another reason"; exit 1; }
	@echo "metal-masks-bad: the comparison failed as it should"

# Hand-off views of both metal-fix revisions and their read-back
METAL_BASE_FIX = $(METAL_DIR)/base/11_metal
METAL_ECO_FIX = $(METAL_DIR)/eco/11_metal
$(eval $(call handoff_views,metal_base,$(METAL_BASE_FIX).odb,$(METAL_BASE_FIX).spef,$(METAL_BASE_FIX).gds,$(HANDOFF_PERIOD)))
$(eval $(call handoff_views,metal_eco,$(METAL_ECO_FIX).odb,$(METAL_ECO_FIX).spef,$(METAL_ECO_FIX).gds,$(ECO_PERIOD)))

.PHONY: handoff-metal handoff-check-metal release-1.4-checks

handoff-metal: handoff-metal_base handoff-metal_eco
	@echo "handoff: views of both metal-fix revisions in $(HANDOFF_ROOT)/metal_base and $(HANDOFF_ROOT)/metal_eco"

handoff-check-metal: handoff-metal
	@status=0; \
	for revision in metal_base metal_eco; do \
	    $(HANDOFF_CHECK) --views $(HANDOFF_ROOT)/$$revision --corners $(HANDOFF_CORNERS) \
	        --out $(HANDOFF_CHECK_DIR)/$$revision || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check-metal: FAIL"; exit 1; fi; \
	echo "handoff-check-metal: PASS, both metal-fix revisions at every corner"

# Own checks of the four release 1.4 layouts
# Each layout takes the chain tables of the 1.1 revision that its spare base was made from, since neither stage
# changes a chain. The spare flops join no chain and no clock, and are named so.
RELEASE_1_4_LAYOUTS := $(SPARE_DIR)/base/10_spare:base:$(HANDOFF_PERIOD) $(SPARE_DIR)/eco/10_spare:eco:$(ECO_PERIOD) \
                       $(METAL_DIR)/base/11_metal:base:$(HANDOFF_PERIOD) $(METAL_DIR)/eco/11_metal:eco:$(ECO_PERIOD)

release-1.4-checks: spare metal
	@failed=""; \
	for entry in $(RELEASE_1_4_LAYOUTS); do \
	    layout=$${entry%%:*}; rest=$${entry#*:}; revision=$${rest%%:*}; period=$${rest#*:}; \
	    chains=$(PEAK_DIR)/$$revision; \
	    added=$$(awk '$$1 == "flops_added" { print $$2 }' $$chains/peak_report.txt); \
	    echo "== checks of $$layout.def"; \
	    $(MAKE) --no-print-directory checks CHECK_DEF=$$layout.def CHECKS_DIR=$$(dirname $$layout)/checks \
	        PERIOD=$$period SCAN_CHAINS=$$chains/scan_chains.txt SCAN_ORDER=$$chains/scan_order.txt \
	        CHAIN_SPREAD=$$((added + 1)) SPARE_FLOPS='spare_*_flop' || failed="$$failed $$layout"; \
	done; \
	for check in spare-check metal-masks handoff-check-metal; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release-1.4-checks: FAIL:$$failed"; exit 1; fi; \
	echo "release-1.4-checks: PASS"

# Show the floorplan check failing on spare flops outside the named pattern
# The pattern names the flops of clusters 00 to 09 alone, so the other 50 spare flops must fail the chain check.
.PHONY: spare-flops-bad

spare-flops-bad: $(SPARE_DIR)/base/10_spare.odb
	@mkdir -p $(SPARE_DIR)/base/checks/bad_pattern
	@if $(MAKE) --no-print-directory floorplan-final CHECK_DEF=$(SPARE_DIR)/base/10_spare.def \
	    CHECKS_DIR=$(SPARE_DIR)/base/checks/bad_pattern SPARE_FLOPS='spare_0*_flop' CHAIN_SPREAD=36 \
	    >$(SPARE_DIR)/base/checks/bad_pattern/check.log 2>&1; then \
	    echo "spare-flops-bad: the check passed 50 spare flops outside the pattern"; exit 1; fi
	@grep -q '^FAIL scan chains: 50 scan flops on no chain' $(SPARE_DIR)/base/checks/bad_pattern/floorplan.txt || \
	    { tail -n 5 $(SPARE_DIR)/base/checks/bad_pattern/floorplan.txt; \
	      echo "spare-flops-bad: the check failed for another reason"; exit 1; }
	@grep 'spare flops\|^FAIL' $(SPARE_DIR)/base/checks/bad_pattern/floorplan.txt
	@echo "spare-flops-bad: the check failed as it should"
