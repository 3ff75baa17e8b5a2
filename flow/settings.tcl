# Layout settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set base_vt L
set fast_vt SL
set max_fast_vt_share 0.35
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDFL*}

# Outline
# Fixed at RTL freeze from the synthesized netlist (71,418 cells): cell area A_c = 10,503.9 um2 and 18 macros of
# 16.72 x 42.00 um, A_m = 12,640.3 um2. The core must hold (A_c + A_m) / 0.62 = 37,329.4 um2. With the die at 3:2
# and the core 2.16 um inside it on every side, the die height H solves (1.5 H - 4.32)(H - 4.32) = 37,329.4, so
# H = 161.355 um. The core is then rounded to whole sites of 0.054 um and rows of 0.270 um (4,402 sites by 582 rows),
# which gives 61.96% utilization. The die adds the margin on each side (4,482 sites by 598 rows, ratio 1.4990).
set target_utilization 0.62
set aspect_ratio 1.5
set core_margin 2.16
set core_width 237.708
set core_height 157.140
set die_width 242.028
set die_height 161.460

# Macro field
set macro_master fakeram_256x64
set macro_width 16.72
set macro_height 42.00
set field_pairs 3
set field_rows 3
set channel_width 14.04
set macro_row_gap 0.48
set macro_pair_gap 0.1
set west_band 60.0
set macro_halo 1.08

# Unit regions as planned, no more than this density each
set region_max_density 0.70

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_ports {px_*}
set east_ports {res_* rec_*}
set north_ports {s_axi_* clk clk_reg rst_n scan_*}
set register_ports {s_axi_*}
set clock_ports {clk clk_reg}

# Power grid
set rail_width 0.018
set strap_m5 {0.12 2.16}
set strap_m6 {0.288 10.8}
set strap_m7 {0.544 10.8}
set strap_m8 {1.6 10.8}
set strap_m9 {1.6 10.8}
set macro_strap_m5 {0.12 2.16}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Routing
set min_routing_layer M2
set max_routing_layer M7
set power_only_layers {M8 M9}

# Placement
set place_density 0.68
set tap_distance 25

# Scan
set scan_chains_core 15
set scan_chains_register 1
set scan_enable_max_fanout 40
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Timing
set setup_target_ps -48

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
# Drive each macro clock pin (25 fF) with a BUFx12, which has about the delay of a leaf buffer with its flops. A BUFx4
# took about 45 ps longer and left the macros the latest sinks of the tree.
set clock_macro_buffer BUFx12_ASAP7_75t_L
# A macro behind its own clock gate (the power revision) has an ICGx5 there, and the buffer that the tree builder
# puts behind the gate is sized from this list
set clock_macro_gate ICGx5_ASAP7_75t_L
set clock_macro_gate_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                              BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# A fine-grain clock gate gets the drive of a leaf buffer for the flops behind it: at most this many flops on each size
set clock_fine_gate_sizes {8 ICGx1_ASAP7_75t_L 16 ICGx2_ASAP7_75t_L 24 ICGx3_ASAP7_75t_L 64 ICGx4_ASAP7_75t_L}
set clock_reg_alignment_ps 10
set clock_insertion_limit_ps 380
set clock_skew_limit_ps 60
set hold_margin_ps 10

# Power recovery
# A cell goes back to the base threshold only where its paths keep this much setup slack at the slow corner.
set recover_setup_margin_ps 15

# Routing
set fill_cells {}
foreach vt [list $base_vt $fast_vt] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
