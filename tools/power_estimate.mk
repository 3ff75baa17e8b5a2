# Simulation for the power estimate

# Run the sustained workload on a layout's netlist
# The simulator writes the toggle count and high time of every net and cell pin under the testbench's dut into a SAIF
# file, over the whole run. Flops and clock gates are the zero-delay models of scripts/liberty_models.py, so no clock
# branch sees another branch's new data. The run starts in ESTIMATE_SRC, since release 1.0's testbench reads its cases
# from a path relative to the project, and it leaves no file there.
ESTIMATE_SIM_RUN = (cd $(ESTIMATE_SRC) && $(SIM) sim -f $(abspath $(ESTIMATE_DIR))/sim.f --top cre_tb --seed 1 \
    --timescale 1ns/1ps --error-exit 1 --threads $(ESTIMATE_THREADS) --build-threads $(ESTIMATE_THREADS) \
    --activity $(abspath $(ESTIMATE_DIR))/activity.saif --activity-scope cre_tb.dut +test=workload +cases=tests/cases \
    +period_ns=$(ESTIMATE_PERIOD_NS) >$(abspath $(ESTIMATE_DIR))/sim.log 2>&1)
