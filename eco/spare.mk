# Release 1.4: spare-cell base revisions of both 1.1 layouts

# Each base is release 1.1's routed revision with the spare set added in free sites. The 1.1 databases are read
# and never written.
SPARE_DIR ?= $(BUILD)/spare
SPARE_CLUSTERS ?= 60
SPARE_SCRIPTS := eco/spare.tcl flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl $(LAYOUT_SDC)

# Spare stage on a routed database
# Use: $(eval $(call spare_base,NAME,START,PERIOD)). START is the routed 1.1 database without its extension.
define spare_base
$(STAMPS)/spare_$(1).hash: FORCE $(2).odb
	@$(STAMP) $$@ $(2).def $(SPARE_SCRIPTS) $(LAYOUT_DIR)/regions.tcl \
	    --vars "PERIOD=$(3) CLUSTERS=$(SPARE_CLUSTERS) DIR=$(SPARE_DIR)/$(1)"

$(SPARE_DIR)/$(1)/10_spare.odb: THREADS = $(LAYOUT_THREADS)
$(SPARE_DIR)/$(1)/10_spare.odb: $(STAMPS)/spare_$(1).hash
	@mkdir -p $(SPARE_DIR)/$(1)
	@echo "eco: spare cells on $(2).odb at $(3) ps, $$(THREADS) threads, log in $(SPARE_DIR)/$(1)/spare.log"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) PERIOD=$(3) SPARE_BASE=$(2) SPARE_OUT=$(SPARE_DIR)/$(1)/10_spare SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
	    $(PNR_RUN) eco/spare.tcl >$(SPARE_DIR)/$(1)/spare.log 2>&1 || \
	    { tail -n 30 $(SPARE_DIR)/$(1)/spare.log; echo "eco: spare stage failed"; exit 1; }; \
	echo "eco: spare stage took $$$$(( $$$$(date +%s) - start )) s"
	@grep -v '^cluster ' $(SPARE_DIR)/$(1)/10_spare_report.txt

$(SPARE_DIR)/$(1)/10_spare.gds: $(SPARE_DIR)/$(1)/10_spare.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(SPARE_DIR)/$(1)/10_spare.def -rd gds_file=$$@ \
	    -rd flow_home=$(FLOW_HOME) >$(SPARE_DIR)/$(1)/gds.log 2>&1 || { tail -n 20 $(SPARE_DIR)/$(1)/gds.log; exit 1; }
	@tail -n 2 $(SPARE_DIR)/$(1)/gds.log
endef

$(eval $(call spare_base,base,$(PEAK_BASE_DIR)/8_peak,$(HANDOFF_PERIOD)))
$(eval $(call spare_base,eco,$(PEAK_ECO_DIR)/8_peak,$(ECO_PERIOD)))

.PHONY: spare spare-base spare-eco

spare-base: $(SPARE_DIR)/base/10_spare.gds
spare-eco: $(SPARE_DIR)/eco/10_spare.gds
spare: spare-base spare-eco
