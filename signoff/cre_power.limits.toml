# Computed-reference engine limits, power revision at 1.05 GHz

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 84,000 instances
cells = 168000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM is taken as 2.5 mW for IR drop
[power]
macro_mw.fakeram_256x64 = 2.5

# Clocks in functional mode
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel link, 40% of the period inside the block
[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Residual and record streams, 45% inside the block
[[timing.port]]
name = ["res_*", "rec_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Register port, 55% of the register clock inside the block
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clocks, core reset and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained throughput and tile latency from the workload
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_tile_latency_cycles"
max = 512

# Outline frozen at RTL freeze: 62% utilization, 3:2, die 242.028 x 161.460 um
[[goal]]
figure = "die_area_um2"
min = 39070
max = 39085

# Workload power at 0.952 ns, typical corner, SRAMs at 2.5 mW each
[[goal]]
figure = "power_mw"
max = 125
