# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis
# SYNTH_VT lists the threshold flavours that synthesis may use, LVT alone unless timing needs SLVT.
SYNTH_VT ?= LVT
SYNTH_EFFORT ?= high
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS = LANES=$(LANES) PERIOD=$(PERIOD) SYNTH_VT=$(SYNTH_VT) SYNTH_EFFORT=$(SYNTH_EFFORT)
SYNTH_RUN = SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL=$(SYNTH_DIR)/rtl THREADS=$(THREADS) LANES=$(LANES) PERIOD=$(PERIOD) \
            SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT=$(SYNTH_EFFORT) TMPDIR=/tmp \
            $(SYNTH) --run-record $(SYNTH_DIR)/synth_run.json $(SYNTH_SCRIPT) >$(SYNTH_DIR)/synth.log 2>&1

# Libraries that the netlists are read with
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs = $(foreach vt,$(1),$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(ASAP7_NLDM)/fakeram_256x64.lib
SYNTH_LIBS = $(call slow_libs,$(SYNTH_VT))

# Equivalence
# The checker refuses inputs in its working folder and paths through links, so every input is copied into in/
# below the real working folder. For a stitched netlist the scan outputs are taken off both sides
# (EQUIV_REMOVE=scan_out).
EQUIV_NETLIST ?= $(SYNTH_DIR)/synth.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_WALL ?= 3600
EQUIV_REMOVE ?=
EQUIV_VT ?= $(SYNTH_VT)
EQUIV_IGNORED ?=
EQUIV_LIBS = $(call slow_libs,$(EQUIV_VT))
EQUIV_REF_RUN = $(SYNTH) ref --top cre_top -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
                $(foreach port,$(EQUIV_REMOVE),--remove-port $(port)) --findings $(EQUIV_DIR)/in/ref.findings \
                -o $(EQUIV_DIR)/in/ref.v $(SYNTH_DIR)/rtl/*.sv >$(EQUIV_DIR)/ref.log 2>&1
EQUIV_RUN = cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml >check.log 2>&1
# A run that found a difference exits with this status, apart from one with no answer or a refused input
EQUIV_DIFFERS := 1
# Lines of a run's log with its verdict, and with each output that it found different
EQUIV_VERDICT = grep -h 'Verdict:'
EQUIV_DIFFERENT_OUTPUTS = grep -h 'Found difference for PO:'

# Equivalence job from its template
# Where the reference holds x (reads past the end of a slot array), the netlist may give any value there. Cells of a
# layout that have no function (taps, fill, decaps) are listed in EQUIV_IGNORED.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
EQUIV_GOLDEN_X = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings && echo dont_care || echo free)
EQUIV_JOB = sed -e "s|@LIBS@|$(call yaml_list,$(EQUIV_LIBS))|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
                -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv/job.yaml.in >$(EQUIV_DIR)/job.yaml \
            $(if $(EQUIV_IGNORED),&& echo "ignored_cells: [$(call yaml_list,$(EQUIV_IGNORED))]" >>$(EQUIV_DIR)/job.yaml)

# Simulation and layout
SIM_RUN = $(SIM) sim
PNR_RUN = $(PNR) -no_init -exit -threads $(THREADS)

