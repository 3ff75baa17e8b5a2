# Power RTL against metal revision 1's RTL

# Settings
POWER_EQUIV_DIR = $(shell mkdir -p $(POWER_DIR)/rtl_equiv && realpath $(POWER_DIR)/rtl_equiv)
POWER_EQUIV_THREADS ?= 4
POWER_EQUIV_WALL ?= 1200
POWER_EQUIV_LIBS = $(call slow_libs,LVT)
POWER_EQUIV_CASES := tests/cases/power_equiv
YOSYS ?= yosys

# Gate-level view of a reference
# eqcheck refuses word-level cells and x in a candidate, so both references are lowered alike and the candidate's x,
# all behind a guard, become 0. The golden keeps its x, so the proof still fails wherever one could reach a register.
# Unread registers go on both sides with the dead logic behind them, as a paired proof can't pair them.
power_lower = read_liberty -lib $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
              read_liberty -lib $(ASAP7_NLDM)/fakeram_256x64.lib; read_verilog -icells $(1)_words.v; \
              hierarchy -top cre_top; techmap; $(2) opt_expr -keepdc; opt_clean; write_verilog -noattr -noexpr $(1).v

# Register-by-register proof in folder $(1) with the power RTL of folder $(2)
# Both RTLs are elaborated with defined values where the language leaves them open, so that both sides take them alike.
# Each SRAM macro takes the wrapper's clock in the copy that the proof reads, so that every macro pin is compared, the
# clock included. The wrapper with its gate is proved apart by sram_gate_job.
define power_rtl_proof
	@rm -rf $(POWER_EQUIV_DIR)/$(1) && mkdir -p $(POWER_EQUIV_DIR)/$(1)/in $(POWER_EQUIV_DIR)/$(1)/power_rtl
	@cp $(2)/*.sv $(POWER_EQUIV_DIR)/$(1)/power_rtl/
	@sed -i 's/^\( *\.clk *(\)macro_clk)/\1clk)/' $(POWER_EQUIV_DIR)/$(1)/power_rtl/cre_sram_256x64.sv
	@[ "$$(diff $(2)/cre_sram_256x64.sv $(POWER_EQUIV_DIR)/$(1)/power_rtl/cre_sram_256x64.sv | grep -c '^>')" = 1 ] || \
	    { echo "power proof $(1): the SRAM wrapper has no macro clock pin on macro_clk"; exit 1; }
	@echo "power proof $(1): metal revision 1's RTL ($(METAL_SRC)/rtl) against the power RTL ($(2))"
	@cd $(POWER_EQUIV_DIR)/$(1) && start=$$(date +%s); \
	for side in metal power; do \
	    if [ $$side = metal ]; then rtl=$(abspath $(METAL_SRC))/rtl; else rtl=power_rtl; fi; \
	    $(SYNTH) elab --top cre_top -G LANES=2 $(foreach lib,$(POWER_EQUIV_LIBS),--lib $(lib)) --defined --names \
	        -o $$side.sv $$rtl/*.sv >elab_$$side.log 2>&1 && \
	    $(SYNTH) ref --top cre_top $(foreach lib,$(POWER_EQUIV_LIBS),--lib $(lib)) --findings in/$${side}_words.findings \
	        -o in/$${side}_words.v $$side.sv >ref_$$side.log 2>&1 || \
	        { tail -n 20 elab_$$side.log ref_$$side.log; echo "power proof $(1): the $$side reference failed"; exit 1; }; \
	done; \
	(cd in && $(YOSYS) -q -l ../lower_metal.log -p '$(call power_lower,metal,)' >/dev/null 2>&1) & metal=$$!; \
	(cd in && $(YOSYS) -q -l ../lower_power.log -p '$(call power_lower,power,setundef -zero;)' >/dev/null 2>&1) & \
	power=$$!; \
	wait $$metal; metal_status=$$?; wait $$power; power_status=$$?; \
	if [ $$metal_status -ne 0 ] || [ $$power_status -ne 0 ]; then \
	    echo "power proof $(1): lowering to gates failed, logs in $(POWER_EQUIV_DIR)/$(1)"; exit 1; fi; \
	echo "power proof $(1): references and gates written in $$(( $$(date +%s) - start )) s," \
	    "$$(grep -c 'DFF_P_ ' in/metal.v) and $$(grep -c 'DFF_P_ ' in/power.v) register bits"
	@sed -e "s|@LIBS@|$(call yaml_list,$(POWER_EQUIV_LIBS))|" -e "s|@WALL@|$(POWER_EQUIV_WALL)|" \
	    -e "s|@THREADS@|$(POWER_EQUIV_THREADS)|" tools/equiv/power_rtl.yaml.in >$(POWER_EQUIV_DIR)/$(1)/job.yaml
	@echo "power proof $(1): eqcheck, wall budget $(POWER_EQUIV_WALL) s, $(POWER_EQUIV_THREADS) threads"
	@cd $(POWER_EQUIV_DIR)/$(1) && start=$$(date +%s); $(EQUIV) --config job.yaml >check.log 2>&1; status=$$?; \
	echo $$status >status; \
	echo "power proof $(1): eqcheck ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	$(EQUIV_VERDICT) check.log | tail -n 1 | sed 's/^.*Verdict: /Verdict: /' | fold -s -w 118
endef

# SRAM wrapper in folder $(1): the wrapper file $(2) against one word of an ungated macro, expecting status $(3)
# The project's SRAM model is copied with each $isunknown taken as 0, which it is in two states, since the formal
# front end has no $isunknown.
define sram_gate_job
	@rm -rf $(POWER_EQUIV_DIR)/$(1) && mkdir -p $(POWER_EQUIV_DIR)/$(1)/rtl
	@cp tests/formal/sram_gate.sby tests/formal/sram_gate.sv $(POWER_EQUIV_DIR)/$(1)/
	@cp $(2) $(POWER_SRC)/rtl/cre_clock_gate.sv $(POWER_SRC)/tb/models/ICGx1_ASAP7_75t_L.sv $(POWER_EQUIV_DIR)/$(1)/rtl/
	@sed -E "s/[$$]isunknown\([a-z_]+\)/1'b0/g" $(POWER_SRC)/tb/models/fakeram_256x64.sv \
	    >$(POWER_EQUIV_DIR)/$(1)/rtl/fakeram_256x64.sv
	@! grep -q isunknown $(POWER_EQUIV_DIR)/$(1)/rtl/fakeram_256x64.sv || \
	    { echo "sram gate $(1): the SRAM model keeps an \$$isunknown"; exit 1; }
	@echo "sram gate $(1): $(2) with its clock gate against an ungated macro"
	@cd $(POWER_EQUIV_DIR)/$(1) && start=$$(date +%s); $(SBY) -f sram_gate.sby >run.log 2>&1; status=$$?; \
	grep -E 'summary: (engine_0|  failed assertion|successful)|DONE' run.log | sed 's/^SBY *[0-9:]* //' | head -n 6; \
	echo "sram gate $(1): ended with $$status after $$(( $$(date +%s) - start )) s, expected $(3)"; \
	[ $$status -eq $(3) ] || { echo "sram gate $(1): FAIL, log in $(POWER_EQUIV_DIR)/$(1)"; exit 1; }
endef

.PHONY: power-rtl-equiv power-rtl-equiv-bad

# Prove the power RTL and its SRAM wrapper
power-rtl-equiv: $(POWER_SRC)/applied $(METAL_SRC)/applied
	$(call power_rtl_proof,proof,$(abspath $(POWER_SRC))/rtl)
	@[ "$$(cat $(POWER_EQUIV_DIR)/proof/status)" = 0 ] || \
	    { echo "power-rtl-equiv: FAIL, eqcheck found no proof, log in $(POWER_EQUIV_DIR)/proof"; exit 1; }
	$(call sram_gate_job,sram_gate,$(POWER_SRC)/rtl/cre_sram_256x64.sv,$(SBY_PASS))
	@echo "power-rtl-equiv: PASS"

# Show both proofs failing on a copy with two broken gates
# The ridge gate opens a cycle late, so eqcheck must find ridge_value's 32 flops different and nothing else, and end
# with a difference (exit 1) or with a difference among paired registers that it can't carry to a port (exit 2,
# unmatched-registers, since the clock gates have no partner). The SRAM gate clocks only writes, which the first proof
# can't see, so the wrapper proof must fail at its read assertion.
POWER_EQUIV_BAD_FLOPS := u_solver.ridge_value_reg
POWER_EQUIV_BAD_BITS := 32

power-rtl-equiv-bad: $(POWER_SRC)/applied $(METAL_SRC)/applied
	@rm -rf $(POWER_EQUIV_DIR)/bad_src && mkdir -p $(POWER_EQUIV_DIR)/bad_src
	@cp -r $(POWER_SRC)/rtl $(POWER_EQUIV_DIR)/bad_src/
	@for case in ridge_gate_late sram_gate_writes_only; do \
	    echo "power-rtl-equiv-bad: applying $(POWER_EQUIV_CASES)/$$case.patch"; \
	    tail -n +3 $(POWER_EQUIV_CASES)/$$case.patch | \
	        patch -d $(POWER_EQUIV_DIR)/bad_src -p1 --quiet --no-backup-if-mismatch || \
	        { echo "power-rtl-equiv-bad: $$case.patch does not apply"; exit 1; }; \
	done
	$(call power_rtl_proof,ridge_gate_late,$(POWER_EQUIV_DIR)/bad_src/rtl)
	@cd $(POWER_EQUIV_DIR)/ridge_gate_late && status=$$(cat status); \
	$(PYTHON) $(CURDIR)/tools/equiv/differing_points.py report.json >differing.txt || exit 1; \
	head -n 2 differing.txt; \
	verdict=$$(head -n 1 differing.txt); counts=$$(sed -n 2p differing.txt); \
	others=$$(tail -n +3 differing.txt | grep -v -c -E '^$(subst .,\.,$(POWER_EQUIV_BAD_FLOPS))\[[0-9]+\]:data$$'); \
	case "$$status $$verdict" in \
	    "1 "* | "2 verdict INCONCLUSIVE unmatched-registers") ;; \
	    *) echo "power-rtl-equiv-bad: eqcheck ended with exit $$status, not with a difference"; exit 1;; \
	esac; \
	expected="differing $(POWER_EQUIV_BAD_BITS) listed $(POWER_EQUIV_BAD_BITS) undecided 0"; \
	[ "$$counts" = "$$expected" ] && [ $$others = 0 ] || \
	    { echo "power-rtl-equiv-bad: the differing points are not exactly the $(POWER_EQUIV_BAD_BITS) flops of" \
	          "$(POWER_EQUIV_BAD_FLOPS)"; exit 1; }; \
	echo "power-rtl-equiv-bad: eqcheck found exactly the $(POWER_EQUIV_BAD_BITS) flops behind the late ridge gate"
	$(call sram_gate_job,sram_gate_writes_only,$(POWER_EQUIV_DIR)/bad_src/rtl/cre_sram_256x64.sv,$(SBY_FAIL))
	@line=$$(grep -n 'assert (read_data == word)' tests/formal/sram_gate.sv | cut -d: -f1); \
	grep -q "failed assertion sram_gate_check.* at sram_gate.sv:$$line\." \
	    $(POWER_EQUIV_DIR)/sram_gate_writes_only/run.log || \
	    { echo "power-rtl-equiv-bad: the wrapper proof failed on another assertion"; exit 1; }
	@echo "power-rtl-equiv-bad: PASS, both proofs fail on their broken gate"
