# Release 1.3: 1.10 GHz grade by timing ECO rounds

# The rounds start from release 1.1's routed ECO revision and never write it. Each round reads the database of the
# round before and writes its own under FAST_DIR. The touched limit is a share of the 1.1 base revision's
# instances, and covers every timing round since release 1.0's round 1.
FAST_DIR ?= $(BUILD)/fast
FAST_PERIOD := 909
FAST_START = $(PEAK_ECO_DIR)/8_peak
FAST_BASE_INSTANCES := 86392
FAST_SCRIPTS := eco/timing_round.tcl flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl $(LAYOUT_SDC)
FAST_FINAL = $(FAST_DIR)/9_round2

# Round 1's DEF is written with its database
# The functional ECO's stamp reads the DEF, which make all builds through make eco but make fast alone does not.
# No such rule is given for the functional ECO's own DEF, since the own checks of release 1.1 read it with other
# scan tables, which would change that ECO's stamp and start it again.
$(ECO_DIR)/7_eco.def: $(ECO_DIR)/7_eco.odb ;

# Failing ends before and after the rounds
# The ends below FAST_PATHS_SLACK at SS are grouped by unit and by cause (cell delay, wire, fanout, a port budget).
FAST_PATHS_SLACK ?= 30
FAST_PATHS = $(LAYOUT_ENV) PERIOD=$(FAST_PERIOD) PATHS_SLACK=$(FAST_PATHS_SLACK) $(PNR_RUN) eco/paths.tcl

.PHONY: fast-paths

fast-paths: $(FAST_FINAL).odb
	@for stage in start:$(FAST_START) round2:$(FAST_DIR)/9_round2; do \
	    name=$${stage%%:*}; \
	    PATHS_DB=$${stage#*:} PATHS_OUT=$(FAST_DIR)/paths_$$name.txt $(FAST_PATHS) >$(FAST_DIR)/paths_$$name.log 2>&1 || \
	        { tail -n 20 $(FAST_DIR)/paths_$$name.log; echo "fast-paths: $$name failed"; exit 1; }; \
	    echo "== ends below $(FAST_PATHS_SLACK) ps at SS, $$name"; \
	    $(PYTHON) scripts/path_groups.py $(FAST_DIR)/paths_$$name.txt --report $(FAST_DIR)/paths_$$name.groups || exit 1; \
	done

# Round 2: threshold swaps, sizes and buffers at 909 ps
# The round aims 10 ps past the period at setup. That keeps the flow's extraction 10 ps clear of the sign-off's
# slack, which read 3.6 ps better than the flow in round 1, and asks for few changes. Hold keeps round 1's 5 ps.
FAST_SETUP_MARGIN ?= 10
FAST_HOLD_MARGIN ?= 5
ROUND1_TOUCHED = $$(awk '$$1 == "cells_touched" { print $$2 }' $(ECO_DIR)/round1_report.txt)

$(STAMPS)/fast_round2.hash: FORCE $(FAST_START).odb
	@$(STAMP) $@ $(FAST_START).def $(ECO_DIR)/round1_report.txt eco/round2.tcl $(FAST_SCRIPTS) \
	    --vars "PERIOD=$(FAST_PERIOD) SETUP=$(FAST_SETUP_MARGIN) HOLD=$(FAST_HOLD_MARGIN) DIR=$(FAST_DIR)"

$(FAST_DIR)/9_round2.odb: THREADS = $(LAYOUT_THREADS)
$(FAST_DIR)/9_round2.odb: $(STAMPS)/fast_round2.hash
	@mkdir -p $(FAST_DIR)
	@echo "eco: round 2 on $(FAST_START).odb at $(FAST_PERIOD) ps, $(THREADS) threads, log in $(FAST_DIR)/round2.log"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) PERIOD=$(FAST_PERIOD) ECO_BASE=$(FAST_START) ECO_OUT=$(FAST_DIR)/9_round2 ECO_ROUND=round2 \
	    ECO_SETUP_MARGIN=$(FAST_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FAST_HOLD_MARGIN) \
	    ECO_TOUCHED_EARLIER=$(ROUND1_TOUCHED) ECO_TOUCHED_BASE=$(FAST_BASE_INSTANCES) \
	    $(PNR_RUN) eco/round2.tcl >$(FAST_DIR)/round2.log 2>&1 || \
	    { tail -n 30 $(FAST_DIR)/round2.log; echo "eco: round 2 failed"; exit 1; }; \
	echo "eco: round 2 took $$(( $$(date +%s) - start )) s"
	@grep -v '^cell ' $(FAST_DIR)/9_round2_report.txt

# GDS of the last round
$(FAST_FINAL).gds: $(FAST_FINAL).odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(FAST_FINAL).def -rd gds_file=$@ \
	    -rd flow_home=$(FLOW_HOME) >$(FAST_DIR)/gds.log 2>&1 || { tail -n 20 $(FAST_DIR)/gds.log; exit 1; }
	@tail -n 2 $(FAST_DIR)/gds.log

.PHONY: fast fast-equiv fast-kept fast-kept-bad fast-touched fast-touched-bad fast-grade fast-checks \
        handoff-check-fast

fast: $(FAST_FINAL).gds

# Equivalence of the last round's netlist
# fast-equiv proves it equal to the patched RTL, as for release 1.1's revisions. fast-kept proves it equal to the
# netlist of the ECO revision that the rounds started from, whole. FAST_KEPT_NETLIST puts another netlist in place
# of the round's.
FAST_KEPT_NETLIST ?= $(FAST_FINAL).v
FAST_KEPT_DIR ?= equiv_kept

fast-equiv: $(FAST_FINAL).odb
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=fast SYNTH_DIR=$(PEAK_SYNTH) EQUIV_NETLIST=$(FAST_FINAL).v \
	    EQUIV_REMOVE=scan_out EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$(PHYSICAL_CELLS)"

fast-kept: $(FAST_FINAL).odb
	@dir=$$(mkdir -p $(FAST_DIR)/$(FAST_KEPT_DIR) && realpath $(FAST_DIR)/$(FAST_KEPT_DIR)); \
	rm -rf $$dir/in; mkdir -p $$dir/in; \
	echo "equivalence: $(FAST_KEPT_NETLIST) against $(FAST_START).v"; \
	$(MAKE) --no-print-directory -s peak-reference EQUIV_DIR=$$dir EQUIV_REMOVE=scan_out || exit 1; \
	$(PYTHON) scripts/remove_ports.py $(FAST_START).v $$dir/in/ref.v --port scan_out >/dev/null && \
	$(PYTHON) scripts/remove_ports.py $(FAST_KEPT_NETLIST) $$dir/in/netlist.v --port scan_out >/dev/null || exit 1; \
	$(MAKE) --no-print-directory -s peak-job EQUIV_DIR=$$dir EQUIV_VT="LVT SLVT" EQUIV_IGNORED="$(PHYSICAL_CELLS)" \
	    EQUIV_STAGES=$(SYNTH_DIR)/stages || exit 1; \
	$(MAKE) --no-print-directory -s peak-check EQUIV_DIR=$$dir

# Show the proof against the start failing on a gate changed
# The case of release 1.1's kept-logic proof turns the gate in front of rec_tvalid's output buffer into its
# complement. No round touches that gate, which also feeds the AND gate of rec_tlast, and the proof names the first
# output that it finds different. The target fails if the proof passes, or ends without a difference at one of the
# two.
FAST_KEPT_BAD = $(FAST_DIR)/kept_bad.v

fast-kept-bad: $(FAST_FINAL).odb
	@sed -f tests/cases/peak_kept/record_valid.sed $(FAST_FINAL).v >$(FAST_KEPT_BAD)
	@if cmp -s $(FAST_FINAL).v $(FAST_KEPT_BAD); then \
	    echo "fast-kept-bad: the case changed nothing in $(FAST_FINAL).v"; exit 1; fi
	@if $(MAKE) --no-print-directory fast-kept FAST_KEPT_NETLIST=$(FAST_KEPT_BAD) FAST_KEPT_DIR=equiv_kept_bad \
	    >$(FAST_DIR)/equiv_kept_bad.log 2>&1; then \
	    echo "fast-kept-bad: the proof passed with rec_tvalid inverted"; exit 1; fi
	@grep -q 'equivalence: DIFFERENT' $(FAST_DIR)/equiv_kept_bad.log || \
	    { tail -n 5 $(FAST_DIR)/equiv_kept_bad.log; echo "fast-kept-bad: the proof failed for another reason"; exit 1; }
	@$(EQUIV_DIFFERENT_OUTPUTS) $(FAST_DIR)/equiv_kept_bad/check.log | grep -m 1 -E 'rec_tvalid|rec_tlast' || \
	    { echo "fast-kept-bad: the difference is not at rec_tvalid or rec_tlast"; exit 1; }
	@echo "fast-kept-bad: the proof finds the changed gate, as it should"

# Cells touched by every timing round, with the functional ECO's beside them
FAST_TOUCHED = $(PYTHON) scripts/touched_count.py --base-instances $(FAST_BASE_INSTANCES) \
               --step round1 timing $(LAYOUT_DIR)/final.def $(ECO_DIR)/7_eco.def \
               --step peak functional $(ECO_DIR)/7_eco.def $(FAST_START).def

fast-touched: $(FAST_FINAL).odb
	@mkdir -p $(FAST_DIR)/checks
	@$(FAST_TOUCHED) --step round2 timing $(FAST_START).def $(FAST_DIR)/9_round2.def \
	    --report $(FAST_DIR)/checks/touched.txt

# Show the count failing on a round that swapped every LVT cell
fast-touched-bad: $(FAST_FINAL).odb
	@mkdir -p $(FAST_DIR)/checks/bad
	@sed -f tests/cases/vt_share/all_slvt.sed $(FAST_DIR)/9_round2.def >$(FAST_DIR)/checks/bad/all_slvt.def
	@if $(FAST_TOUCHED) --step round2 timing $(FAST_START).def $(FAST_DIR)/checks/bad/all_slvt.def \
	    >$(FAST_DIR)/checks/bad/touched.log; then \
	    cat $(FAST_DIR)/checks/bad/touched.log; echo "fast-touched-bad: the count passed"; exit 1; fi
	@tail -n 1 $(FAST_DIR)/checks/bad/touched.log
	@grep -q '^FAIL touched: timing rounds' $(FAST_DIR)/checks/bad/touched.log || \
	    { echo "fast-touched-bad: the count failed for another reason"; exit 1; }
	@rm -f $(FAST_DIR)/checks/bad/all_slvt.def
	@echo "fast-touched-bad: the count failed as it should"

# Hand-off views at 909 ps and their read-back
$(eval $(call handoff_views,fast,$(FAST_FINAL).odb,$(FAST_FINAL).spef,$(FAST_FINAL).gds,$(FAST_PERIOD)))

handoff-check-fast: handoff-fast
	@$(HANDOFF_CHECK) --views $(HANDOFF_ROOT)/fast --corners $(HANDOFF_CORNERS) --out $(HANDOFF_CHECK_DIR)/fast
	@echo "handoff-check-fast: PASS, at every corner"

# Setup, hold and port groups at 909 ps from flat timing of the hand-off netlist
fast-grade: handoff-fast
	@$(GRADE_TIMING) --views $(HANDOFF_ROOT)/fast --period $(FAST_PERIOD) --out $(FAST_DIR)/grade_$(FAST_PERIOD)

# The project's own checks on the last round's layout
# The scan chains are those of the functional ECO, since a timing round moves no flop.
fast-checks: $(FAST_FINAL).gds
	@status=0; \
	added=$$(awk '$$1 == "flops_added" { print $$2 }' $(PEAK_ECO_DIR)/peak_report.txt); \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(FAST_FINAL).def CHECKS_DIR=$(FAST_DIR)/checks PERIOD=$(FAST_PERIOD) \
	    SCAN_CHAINS=$(PEAK_ECO_DIR)/scan_chains.txt SCAN_ORDER=$(PEAK_ECO_DIR)/scan_order.txt \
	    CHAIN_SPREAD=$$((added + 1)) || status=1; \
	for check in fast-touched handoff-check-fast fast-grade; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "fast-checks: FAIL"; exit 1; fi; \
	echo "fast-checks: PASS"
