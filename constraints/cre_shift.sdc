# Scan shift constraints

# Shift clocks
# The chip bypasses its divider in test, so both clock ports run at 10 ns in phase and clk_reg is a clock of its own.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift on
# Every flop takes its scan input and every clock gate is forced open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the macros further
# The SRAM has only a typical Liberty view, so its delays carry 10% in place of the 5% of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]

# Core ports at half the shift period
set core_inputs [get_ports {px_valid px_data[*] px_sot px_eol res_tready rec_tready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {px_ready res_tvalid res_tdata[*] res_tlast rec_tvalid rec_tdata[*] rec_tlast scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port at half the shift period
set register_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                                s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                                 s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_outside -max [expr {0.50 * $shift_period}] $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max [expr {0.50 * $shift_period}] $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs
