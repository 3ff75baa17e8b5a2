# Release 1.5: sources of the power revision

# Patched copy
# Metal revision 1's patched copy stays as it is. Make copies it into POWER_SRC, applies every patch of eco/power/ and
# writes the testbench cases again from the model, so the copy holds the power revision's RTL with metal revision 1's
# model, testbench and tests. The stamp also holds the inputs of metal revision 1's copy, since its applied file is
# empty and would not show a change there.
POWER_DIR ?= $(BUILD)/power
POWER_SRC = $(POWER_DIR)/src
POWER_PATCHES := $(sort $(wildcard eco/power/*.patch))

.PHONY: power-src

$(eval $(call content_stamp,power_src,$(METAL_SRC)/applied $(PEAK_PATCHES) $(PEAK_COPIED) $(METAL_PATCHES) \
    $(POWER_PATCHES),DIR=$(POWER_SRC)))

$(POWER_SRC)/applied: $(STAMPS)/power_src.hash
	@rm -rf $(POWER_SRC)
	@mkdir -p $(POWER_SRC)
	@cd $(METAL_SRC) && tar cf - design.json rtl model tb tests tools | tar xf - -C $(abspath $(POWER_SRC))
	@for patch in $(POWER_PATCHES); do \
	    echo "power: applying $$patch"; \
	    patch -d $(POWER_SRC) -p1 --quiet --no-backup-if-mismatch <$$patch || { echo "power: $$patch failed"; exit 1; }; \
	done
	@echo "power: writing the testbench cases from the model"
	@cd $(POWER_SRC) && $(PYTHON) model/gen_cases.py >gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@touch $@

power-src: $(POWER_SRC)/applied
	@echo "power: patched sources in $(POWER_SRC)"
