# Checks of the derivative's surviving mutants

# Every job runs in a folder of its own under MUTANT_CHECK_DIR, with the derivative's RTL and the clock gate model.
MUTANT_CHECK_DIR ?= $(ONE_LANE_DIR)/mutant_checks
SBY ?= sby
VERILATOR ?= verilator
SOLVER_PROOF_TIMEOUT ?= 2400

# Solver job: the inner counter is 0 and nothing issues at every start
# SymbiYosys ends with 0 on a proof and 2 on a failed assertion. Any other end (no answer, a time-out, an error) fails
# the target. The job takes folder, task and expected status.
SOLVER_PROOF_RTL := cre_solver cre_clock_gate cre_fp_fma cre_fp_rsqrt cre_rsqrt_table cre_fp_from_int cre_fp_to_fixed
SBY_PASS := 0
SBY_FAIL := 2

define solver_job
	@rm -rf $(MUTANT_CHECK_DIR)/$(1) && mkdir -p $(MUTANT_CHECK_DIR)/$(1)/rtl
	@cp tests/formal/solver_inner.sby tests/formal/solver_inner.sv $(MUTANT_CHECK_DIR)/$(1)/
	@cp $(foreach name,$(SOLVER_PROOF_RTL),$(ONE_LANE_SRC)/rtl/$(name).sv) $(ONE_LANE_SRC)/tb/models/ICGx1_ASAP7_75t_L.sv \
	    $(MUTANT_CHECK_DIR)/$(1)/rtl/
	@sed -i 's/^timeout .*/timeout $(SOLVER_PROOF_TIMEOUT)/' $(MUTANT_CHECK_DIR)/$(1)/solver_inner.sby
	@echo "solver job $(1): task $(2), time limit $(SOLVER_PROOF_TIMEOUT) s"
	@cd $(MUTANT_CHECK_DIR)/$(1) && start=$$(date +%s); \
	$(SBY) -f solver_inner.sby $(2) >run.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E 'summary: (engine_0|  failed assertion)|DONE' run.log | sed 's/^SBY [0-9:]* //' | head -n 6; \
	if [ $$status -ne $(3) ]; then \
	    echo "solver job $(1): ended with $$status after $$seconds s, expected $(3), log in $(MUTANT_CHECK_DIR)/$(1)"; exit 1; fi; \
	echo "solver job $(1): ended with $$status after $$seconds s, as expected"
endef

# Read-side comparison: the design and a renamed copy with one patch, side by side under one hold
# The job takes folder, patch (or none) and the verdict that the testbench must print.
READ_CHECK_RTL := cre_synth cre_synth_lane cre_stream_fifo cre_clock_gate

define read_job
	@rm -rf $(MUTANT_CHECK_DIR)/$(1) && mkdir -p $(MUTANT_CHECK_DIR)/$(1)/rtl
	@cp $(foreach name,$(READ_CHECK_RTL),$(ONE_LANE_SRC)/rtl/$(name).sv) $(ONE_LANE_SRC)/tb/models/ICGx1_ASAP7_75t_L.sv \
	    $(MUTANT_CHECK_DIR)/$(1)/rtl/
	@cp $(MUTANT_CHECK_DIR)/$(1)/rtl/cre_synth.sv $(MUTANT_CHECK_DIR)/$(1)/rtl/cre_synth_mutant.sv
	$(if $(2),@tail -n +3 $(2) | sed 's|/rtl/cre_synth.sv|/rtl/cre_synth_mutant.sv|' | \
	    patch -d $(MUTANT_CHECK_DIR)/$(1) -p1 --quiet --no-backup-if-mismatch)
	@sed -i 's/^module cre_synth #/module cre_synth_mutant #/' $(MUTANT_CHECK_DIR)/$(1)/rtl/cre_synth_mutant.sv
	@echo "read job $(1): $(if $(2),copy with $(2),unchanged copy)"
	@cd $(MUTANT_CHECK_DIR)/$(1) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TEST_THREADS) \
	    --top-module read_credit_tb --Mdir build $(CURDIR)/tests/mutants/read_credit_tb.sv rtl/*.sv >build.log 2>&1 || \
	    { tail -n 20 build.log; echo "read job $(1): build failed"; exit 1; }
	@cd $(MUTANT_CHECK_DIR)/$(1) && ./build/Vread_credit_tb >run.log 2>&1; \
	grep -E '^(read credit|first difference|cycle)' run.log; \
	grep -q '^read credit: $(3)' run.log || { echo "read job $(1): expected $(3)"; exit 1; }
endef

.PHONY: one-lane-mutant-proofs one-lane-solver-proof one-lane-credit-check one-lane-mutant-proofs-bad

one-lane-mutant-proofs: one-lane-solver-proof one-lane-credit-check

one-lane-solver-proof: $(ONE_LANE_SRC)/applied
	$(call solver_job,solver_inner,proof,$(SBY_PASS))

# The credit mutant sends the tile's record a cycle early
one-lane-credit-check: $(ONE_LANE_SRC)/applied
	$(call read_job,credit_early,tests/cases/mutants/synth_credit_early.patch,DIFFERENT)
	@grep -q '^first difference at cycle [0-9]*: rec_tvalid$$' $(MUTANT_CHECK_DIR)/credit_early/run.log || \
	    { echo "one-lane-credit-check: the first difference is not at rec_tvalid"; exit 1; }
	@echo "one-lane-credit-check: the credit mutant changes rec_tvalid, as recorded"

# Show each check failing on a bad input, and the comparison passing an unchanged copy
one-lane-mutant-proofs-bad: $(ONE_LANE_SRC)/applied
	$(call read_job,same,,SAME)
	$(call read_job,every_cycle,$(ONE_LANE_SRC)/tests/cases/synth_row_every_cycle.patch,DIFFERENT)
	$(call solver_job,solver_no_spacing,no_spacing,$(SBY_FAIL))
	@line=$$(grep -n 'assert (u_solver.inner' tests/formal/solver_inner.sv | cut -d: -f1); \
	grep -q "failed assertion solver_inner_check.* at solver_inner.sv:$$line\." $(MUTANT_CHECK_DIR)/solver_no_spacing/run.log || \
	    { echo "one-lane-mutant-proofs-bad: the solver job failed on another assertion"; exit 1; }
	@echo "one-lane-mutant-proofs-bad: every check failed on its bad input, and the unchanged copy passed"
