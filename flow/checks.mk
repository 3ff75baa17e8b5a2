# Checks on the final layout

CHECKS_DIR ?= $(LAYOUT_DIR)/checks
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_order.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/final.v
CHECK_THREADS ?= 4
SLVT_LIMIT_PCT ?= 35
SPARE_FLOPS ?=
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
               SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SCAN_MODELS = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
SCAN_CASES = tests/cases/scan_shift
SCAN_BAD_CASES = scan_enable_off.sed scan_input_tied.sed scan_input_cut.sed swap_first.swap swap_inner.swap \
                 swap_last.swap clock_unknown.sed clock_stopped.sed

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator 'bash $(CURDIR)/tools/sim.sh' --chains $(SCAN_CHAINS) \
             --order $(SCAN_ORDER) \
             $(foreach file,$(SCAN_CELLS),--cells $(file)) $(foreach model,$(SCAN_MODELS),--model $(model)) \
             --threads $(CHECK_THREADS) $(if $(SPARE_FLOPS),--spare-flops '$(SPARE_FLOPS)')
CLOCK_TREE = CLOCK_SPARE_FLOPS='$(SPARE_FLOPS)' CLOCK_DEF=$(CHECK_DEF) CLOCK_THREADS=$(CHECK_THREADS) PERIOD=$(PERIOD) FLOW_HOME=$(FLOW_HOME) \
             openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_tree.tcl
VT_SHARE = $(PYTHON) scripts/vt_share.py --macro fakeram_256x64 --limit $(SLVT_LIMIT_PCT)

.PHONY: checks checks-bad scan-shift clock-tree vt-share floorplan-final scan-shift-bad clock-tree-bad vt-share-bad

# Netlist of the final layout
$(SCAN_NETLIST): $(CHECK_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	@NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@.part FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/def_netlist.tcl >$(CHECKS_DIR)/netlist.log 2>&1 || \
	    { tail -n 20 $(CHECKS_DIR)/netlist.log; echo "checks: no netlist from $(CHECK_DEF)"; exit 1; }
	@mv $@.part $@

# Shift every scan chain of the final netlist
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_ORDER)
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --build $(CHECKS_DIR)/scan --report $(CHECKS_DIR)/scan_shift.txt

# Clock insertion, skew and clock slew in each mode and corner
clock-tree: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	CLOCK_OUT=$(CHECKS_DIR) $(CLOCK_TREE)

# SLVT share of the logic cells
vt-share: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(VT_SHARE) --def $(CHECK_DEF) --report $(CHECKS_DIR)/vt_share.txt

# Utilization, pin sides and the other floorplan targets on the final layout
# The flow balances the clk chains to within one flop. A functional ECO that adds flops to one chain passes their
# count plus one as CHAIN_SPREAD.
CHAIN_SPREAD ?= 1
floorplan-final: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_FLOORPLAN) --def $(CHECK_DEF) --chain-spread $(CHAIN_SPREAD) \
	    $(if $(SPARE_FLOPS),--spare-flops '$(SPARE_FLOPS)') >$(CHECKS_DIR)/floorplan.txt; status=$$?; \
	    cat $(CHECKS_DIR)/floorplan.txt; exit $$status

# Run every check, even after one fails
checks:
	@failed=""; \
	for check in vt-share floorplan-final clock-tree scan-shift; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Bad inputs
# Each target passes only when its check fails on the bad input, and for the reason the input was made for.
vt-share-bad: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/vt_share/all_slvt.sed $(CHECK_DEF) >$(CHECKS_DIR)/bad/all_slvt.def
	@if $(VT_SHARE) --def $(CHECKS_DIR)/bad/all_slvt.def >$(CHECKS_DIR)/bad/vt_share.log; then \
	    cat $(CHECKS_DIR)/bad/vt_share.log; echo "vt-share-bad: the check passed a layout of SLVT cells"; exit 1; fi
	@tail -n 1 $(CHECKS_DIR)/bad/vt_share.log
	@grep -q '^FAIL vt share: SLVT' $(CHECKS_DIR)/bad/vt_share.log || \
	    { echo "vt-share-bad: the check failed for another reason"; exit 1; }
	@rm -f $(CHECKS_DIR)/bad/all_slvt.def
	@echo "vt-share-bad: the check failed as it should"

# Each scan case is a sed script or a chain swap, and names the verdict it must end with.
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_ORDER)
	@mkdir -p $(CHECKS_DIR)/bad
	@failed=""; \
	for file in $(SCAN_BAD_CASES); do \
	    name=$${file%.*}; \
	    bad=$(CHECKS_DIR)/bad/$$name; \
	    expected=$$(sed -n 's/^# Verdict: //p' $(SCAN_CASES)/$$file); \
	    echo "scan-shift-bad: $$name"; \
	    case $$file in \
	        *.sed) sed -f $(SCAN_CASES)/$$file $(SCAN_NETLIST) >$$bad.v ;; \
	        *.swap) $(PYTHON) $(SCAN_CASES)/swap_flops.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	                    --case $(SCAN_CASES)/$$file --out $$bad.v ;; \
	    esac || { echo "scan-shift-bad: no netlist for $$name"; failed="$$failed $$name"; continue; }; \
	    if [ -z "$$expected" ] || cmp -s $$bad.v $(SCAN_NETLIST); then \
	        echo "scan-shift-bad: $$name has no verdict or leaves the netlist as it is"; failed="$$failed $$name"; \
	    elif $(SCAN_SHIFT) --netlist $$bad.v --build $$bad --report $$bad.txt >$$bad.log; then \
	        echo "scan-shift-bad: the check passed $$name"; failed="$$failed $$name"; \
	    elif tail -n 1 $$bad.log | grep -qE "$$expected"; then \
	        echo "  $$(tail -n 1 $$bad.log)"; \
	    else \
	        tail -n 1 $$bad.log; echo "scan-shift-bad: $$name failed for another reason"; failed="$$failed $$name"; \
	    fi; \
	    rm -f $$bad.v; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-shift-bad: FAIL:$$failed"; exit 1; fi; \
	echo "scan-shift-bad: every case failed as it should"

clock-tree-bad: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)/bad/clock
	@if CLOCK_OUT=$(CHECKS_DIR)/bad/clock CLOCK_EXTRA_SDC=tests/cases/clock_tree/tight_limits.sdc $(CLOCK_TREE) \
	    >$(CHECKS_DIR)/bad/clock_tree.log; then \
	    cat $(CHECKS_DIR)/bad/clock_tree.log; echo "clock-tree-bad: the check passed a 5 ps clock slew limit"; exit 1; fi
	@grep 'over the slew limit\|^FAIL' $(CHECKS_DIR)/bad/clock_tree.log
	@[ $$(grep -c 'over: .* clock pins over the slew limit' $(CHECKS_DIR)/bad/clock_tree.log) -eq 4 ] || \
	    { echo "clock-tree-bad: the slew limit was not failed in every mode and corner"; exit 1; }
	@echo "clock-tree-bad: the check failed as it should"

checks-bad: vt-share-bad clock-tree-bad scan-shift-bad
