# Synthesis of the engine

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow-corner cells of each flavour, and the macro last
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    read_liberty [list $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                      $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                      $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $cells/fakeram_256x64.lib

# Bar cells that layout can't use
# Scan flops and clock gates come only from layout and the RTL. Every flop must have an SDFH twin for the scan swap,
# so the DFFHQx4, the flops with an asynchronous reset or a falling edge and the latches are barred. The weak xp cells
# are barred as in the platform, for pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}

# Read the layout views for wire estimates
set views $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $views/asap7_tech_1x_201209.lef $views/asap7sc7p5t_28_L_1x_220121a.lef $views/fakeram_256x64.lef]

# Read the RTL from the copy that make took for this run
read_rtl -top cre_top -parameter LANES=$::env(LANES) [lsort [glob $::env(SYNTH_RTL)/*.sv]]

# Keep every register of the RTL, as it stores it
# Sign-off pairs registers with the RTL by name, so constant and equal registers must not be dropped or joined.
set_register_policy keep
set_keep_registers

# Store values as written, and give no x where the RTL knows the value
# Some selects have no reset, so without -needed_arms the gates show x after power-up at outputs that the RTL holds
# at a known value, which a four-state simulation of the netlist would flag.
set_design_rules -same_polarity -needed_arms

# Read the functional constraints at the implementation period
set PERIOD $::env(PERIOD)
read_sdc -read_dir /opt/signoff constraints/cre_func.sdc

# Count port budgets from the registers' clock
# The constraints measure port delays from the mean clock arrival at the registers, but synthesis would count them from
# the clock port and take the tree's depth off every output path. A zero latency makes it count from the registers.
set_clock_latency 0 [get_clocks {clk clk_reg}]

# Build, keeping the stages for the equivalence check
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and reports
write_netlist -flat $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
write_register_record -flat $out/synth_registers.tsv
