# Layout pictures for the documents

.PHONY: readme-picture routed-pictures spare-picture power-picture doc-pictures

PICTURE_LEFS = $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))

# Floorplan picture of the base revision for the README
# Cells are coloured by unit region and routing is left out, so the macro field, its channels and the regions show.
README_PICTURE_WIDTH ?= 480
README_PICTURE_MAX_KB ?= 300
readme-picture: $(LAYOUT_DIR)/final.def
	@mkdir -p doc/images
	$(PYTHON) scripts/region_picture.py --def $(LAYOUT_DIR)/final.def --floorplan $(LAYOUT_DIR)/floorplan.json \
	    $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --width $(README_PICTURE_WIDTH) --png doc/images/layout.png
	@size=$$(( $$(stat -c %s doc/images/layout.png) / 1024 )); echo "readme-picture: doc/images/layout.png, $$size KB"; \
	    [ $$size -le $(README_PICTURE_MAX_KB) ] || { echo "readme-picture: over $(README_PICTURE_MAX_KB) KB"; exit 1; }

# Routed picture of each revision
ROUTED_PICTURE_WIDTH ?= 640
draw_routed = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/picture.tcl >$(LAYOUT_DIR)/picture.log 2>&1 || \
    { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

routed-pictures: $(LAYOUT_DIR)/final.def $(ECO_DIR)/7_eco.odb
	@mkdir -p doc/images
	$(call draw_routed,$(LAYOUT_DIR)/final.def,doc/images/layout_base_routed.png)
	$(call draw_routed,$(ECO_DIR)/7_eco.def,doc/images/layout_eco_routed.png)
	@ls -l doc/images

# Release 1.4's ECO revision with its spare clusters marked, and the clusters that the metal fix uses
SPARE_PICTURE = doc/images/layout_spare.png

spare-picture: $(METAL_DIR)/eco/11_metal.odb
	@mkdir -p doc/images
	$(PYTHON) scripts/region_picture.py --def $(METAL_DIR)/eco/11_metal.def --floorplan $(LAYOUT_DIR)/floorplan.json \
	    $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --width $(README_PICTURE_WIDTH) --spares \
	    --used $(METAL_DIR)/eco/patch.txt --png $(SPARE_PICTURE)
	@size=$$(( $$(stat -c %s $(SPARE_PICTURE)) / 1024 )); echo "spare-picture: $(SPARE_PICTURE), $$size KB"; \
	    [ $$size -le $(README_PICTURE_MAX_KB) ] || { echo "spare-picture: over $(README_PICTURE_MAX_KB) KB"; exit 1; }

# Release 1.5's power revision with its spare clusters marked
POWER_PICTURE = doc/images/layout_power.png

power-picture: power-layout
	@mkdir -p doc/images
	$(PYTHON) scripts/region_picture.py --def $(POWER_DIR)/spare/power/10_spare.def \
	    --floorplan $(POWER_DIR)/cre/floorplan.json $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
	    --width $(README_PICTURE_WIDTH) --spares --png $(POWER_PICTURE)
	@size=$$(( $$(stat -c %s $(POWER_PICTURE)) / 1024 )); echo "power-picture: $(POWER_PICTURE), $$size KB"; \
	    [ $$size -le $(README_PICTURE_MAX_KB) ] || { echo "power-picture: over $(README_PICTURE_MAX_KB) KB"; exit 1; }

doc-pictures: readme-picture routed-pictures spare-picture power-picture
