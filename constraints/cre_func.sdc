# Functional mode constraints

# Core clock period in ps, 952 for implementation and 1000 for the base revision
if {[info exists PERIOD]} {
    set clock_period $PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set clock_period $::env(PERIOD)
} else {
    set clock_period 952
}
set register_period [expr {2 * $clock_period}]

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
# The chip's clock controller divides clk by two and aligns clk_reg's rising edges with every second rising edge of clk,
# so paths between the two clocks are timed as ordinary single-cycle paths of clk.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off
# The scan enable is a test-only input and stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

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

# Pixel link
set pixel_inputs [get_ports {px_valid px_data[*] px_sot px_eol}]
set_input_delay {*}$core_outside -max [expr {0.60 * $clock_period}] $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max [expr {0.60 * $clock_period}] [get_ports px_ready]
set_output_delay {*}$core_outside -min 0 [get_ports px_ready]

# Residual and record streams
set stream_inputs [get_ports {res_tready rec_tready}]
set stream_outputs [get_ports {res_tvalid res_tdata[*] res_tlast rec_tvalid rec_tdata[*] rec_tlast}]
set_input_delay {*}$core_outside -max [expr {0.55 * $clock_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max [expr {0.55 * $clock_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port and its reset
set register_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                                s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                                 s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_outside -max [expr {0.45 * $register_period}] $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max [expr {0.45 * $register_period}] $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Core reset and test ports
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.60 * $clock_period}] $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max [expr {0.60 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
