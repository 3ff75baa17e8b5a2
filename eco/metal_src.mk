# Release 1.4: sources of metal revision 1

# Patched copy
# Release 1.1's patched copy stays as it is. Make copies it into METAL_SRC, applies every patch of eco/metal/ and
# writes the testbench cases again from the patched model, so the copy holds metal revision 1's RTL, model,
# testbench and tests.
METAL_DIR ?= $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-src

$(eval $(call content_stamp,metal_src,$(PEAK_SRC)/applied $(PEAK_PATCHES) $(PEAK_COPIED) $(METAL_PATCHES),\
    DIR=$(METAL_SRC)))

$(METAL_SRC)/applied: $(STAMPS)/metal_src.hash
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cd $(PEAK_SRC) && tar cf - design.json rtl model tb tests tools | tar xf - -C $(abspath $(METAL_SRC))
	@for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch"; \
	    patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch <$$patch || { echo "metal: $$patch failed"; exit 1; }; \
	done
	@echo "metal: writing the testbench cases from the patched model"
	@cd $(METAL_SRC) && $(PYTHON) model/gen_cases.py >gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@touch $@

metal-src: $(METAL_SRC)/applied
	@echo "metal: patched sources in $(METAL_SRC)"

# Synthesis of the patched RTL
# The netlist and its copy of the RTL are what each metal-fix netlist is proved equal to. It is made with the same
# script and settings as release 1.1's, so that every flop keeps the name that it has in the routed 1.1 databases.
METAL_SYNTH = $(METAL_DIR)/synth

$(eval $(call content_stamp,metal_synth,eco/peak/rtl.patch eco/metal/rtl.patch $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT),\
    $(SYNTH_SETTINGS)))

$(METAL_SYNTH)/synth.v: SYNTH_DIR = $(METAL_SYNTH)
$(METAL_SYNTH)/synth.v: $(STAMPS)/metal_synth.hash $(METAL_SRC)/applied
	@mkdir -p $(METAL_SYNTH)
	@rm -rf $(METAL_SYNTH)/rtl && cp -r $(METAL_SRC)/rtl $(METAL_SYNTH)/rtl
	@echo "synthesis: metal revision 1 of cre_top, LANES=$(LANES), $(PERIOD) ps, $(SYNTH_VT), $(THREADS) threads"
	@$(SYNTH_RUN) || { tail -n 30 $(METAL_SYNTH)/synth.log; echo "synthesis failed, log in $(METAL_SYNTH)/synth.log"; \
	    exit 1; }
	@$(PYTHON) scripts/cell_count.py $@ $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --macro fakeram_256x64 \
	    >$(METAL_SYNTH)/synth_count.txt

.PHONY: metal-synth metal-synth-equiv metal-unit

metal-synth: $(METAL_SYNTH)/synth.v
	@cat $(METAL_SYNTH)/synth_count.txt

# Equivalence of the patched netlist with the patched RTL
metal-synth-equiv: $(METAL_SYNTH)/synth.v
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=metal_synth SYNTH_DIR=$(METAL_SYNTH) \
	    EQUIV_NETLIST=$(METAL_SYNTH)/synth.v

# Read-side unit test of the copy
# The test runs on the patched RTL, then on release 1.1's, where its clip-edge vectors and the register test must
# fail on the flag rule and PARAMS alone.
METAL_UNIT_BUILD = $(abspath $(METAL_DIR))/tests/unit_back

metal-unit: $(METAL_SRC)/applied $(PEAK_SRC)/applied
	@failed=0; \
	cd $(METAL_SRC) && for option in "" "--release-1-1-rtl $(abspath $(PEAK_SRC))/rtl"; do \
	    echo "== metal: tests/unit/back/run.sh$${option:+ $$option}"; \
	    env THREADS=$(TEST_THREADS) BUILD_DIR=$(METAL_UNIT_BUILD) bash tests/unit/back/run.sh $$option || \
	        failed=$$((failed + 1)); \
	done; \
	echo "metal unit tests: $$failed failed"; \
	[ $$failed -eq 0 ]
