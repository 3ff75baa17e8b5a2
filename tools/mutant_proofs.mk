# Equivalence checker on the derivative's mutants

# Each mutant of tests/cases/mutants is applied to a copy of the derivative's sources, synthesized as the derivative
# is, and compared by eqcheck with the derivative's own RTL as reference, in the project's job from both resets.
# Only a proof (exit 0) passes. A difference (exit 1) is no refutation here, because a mutant that changes one
# register's next state only in states that the design never reaches needs an invariant of those states, which the
# paired comparison does not look for, and no answer (exit 2) decides nothing.
MUTANT_DIR ?= $(ONE_LANE_DIR)/mutants
MUTANT_NAMES := $(sort $(basename $(notdir $(wildcard tests/cases/mutants/*.patch))))
MUTANT_EQUIV_WALL ?= 1800

define mutant_equiv
.PHONY: one-lane-mutant-equiv-$(1)

one-lane-mutant-equiv-$(1): SYNTH_DIR = $$(abspath $$(MUTANT_DIR))/$(1)/build/cre
one-lane-mutant-equiv-$(1): EQUIV_DIR = $$(abspath $$(MUTANT_DIR))/$(1)/equiv
one-lane-mutant-equiv-$(1): EQUIV_WALL = $$(MUTANT_EQUIV_WALL)
one-lane-mutant-equiv-$(1): LANES = 1
one-lane-mutant-equiv-$(1): $$(ONE_LANE_SRC)/applied
	@echo "== mutant $(1): copy of the derivative's sources with the mutant applied"
	@rm -rf $$(MUTANT_DIR)/$(1)/src && mkdir -p $$(MUTANT_DIR)/$(1) && cp -a $$(ONE_LANE_SRC) $$(MUTANT_DIR)/$(1)/src
	@tail -n +3 tests/cases/mutants/$(1).patch | patch -d $$(MUTANT_DIR)/$(1)/src -p1 --quiet --no-backup-if-mismatch
	@start=$$$$(date +%s); \
	$$(MAKE) --no-print-directory -C $$(MUTANT_DIR)/$(1)/src BUILD=$$(abspath $$(MUTANT_DIR))/$(1)/build LANES=1 \
	    PERIOD=$$(ONE_LANE_PERIOD) THREADS=$$(THREADS) PYTHON=$$(PYTHON) synth || exit 1; \
	echo "mutant $(1): synthesis took $$$$(( $$$$(date +%s) - start )) s"
	@rm -rf $$(EQUIV_DIR) && mkdir -p $$(EQUIV_DIR)/in
	@cp $$(SYNTH_DIR)/synth.v $$(EQUIV_DIR)/in/netlist.v
	@cp -r $$(SYNTH_DIR)/stages $$(EQUIV_DIR)/in/stages
	@echo "mutant $(1): reference from the derivative's RTL in $$(ONE_LANE_SRC)/rtl"
	@$$(SYNTH) ref --top cre_top -G LANES=1 $$(foreach lib,$$(EQUIV_LIBS),--lib $$(lib)) \
	    --findings $$(EQUIV_DIR)/in/ref.findings -o $$(EQUIV_DIR)/in/ref.v $$(abspath $$(ONE_LANE_SRC))/rtl/*.sv \
	    >$$(EQUIV_DIR)/ref.log 2>&1 || { cat $$(EQUIV_DIR)/ref.log; echo "mutant $(1): reference failed"; exit 1; }
	@$$(EQUIV_JOB)
	@echo "mutant $(1): eqcheck against the derivative's RTL, wall budget $$(EQUIV_WALL) s, $$(THREADS) threads"
	@start=$$$$(date +%s); $$(EQUIV_RUN); status=$$$$?; \
	echo "mutant $(1): eqcheck ended with exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	$$(EQUIV_VERDICT) $$(EQUIV_DIR)/check.log | tail -n 1 | cut -c1-300; \
	$$(EQUIV_DIFFERENT_OUTPUTS) $$(EQUIV_DIR)/check.log | head -n 3; \
	case $$$$status in \
	    0) echo "mutant $(1): PROVED, no output changes";; \
	    $$(EQUIV_DIFFERS)) echo "mutant $(1): DIFFERENT in the paired comparison, UNDECIDED"; exit 1;; \
	    2) echo "mutant $(1): UNDECIDED"; exit 1;; \
	    *) echo "mutant $(1): the run failed (exit $$$$status), log in $$(EQUIV_DIR)"; exit 1;; \
	esac
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_equiv,$(name))))

.PHONY: one-lane-mutant-equiv

one-lane-mutant-equiv: $(addprefix one-lane-mutant-equiv-,$(MUTANT_NAMES))
