include = "signoff/cre.limits.toml"
design = "designs/cre_eco.json"
name = "cre_eco"
patience = 3

# Build folder of the base and its ECO
[vars]
build = "build"

[files]
synth = "$build/cre/synth.v"
def = "$build/cre/eco/7_eco.def"
gds = "$build/cre/eco/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]
vars = { PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

# ECO clocks, tighter than the base revision's
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["rec_tdata[63]", "res_tdata[13]", "res_tdata[14]", "res_tdata[15]", "res_tdata[29]", "res_tdata[30]", "res_tdata[31]", "s_axi_bresp", "s_axi_rresp"]
reason = "bits that the interface document defines as zero, and responses that are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the register port takes whole words only, so byte strobes, protection and the byte address bits are ignored, as the interface document says"

# The round starts from the routed base revision
[frozen]
start = "$build/cre/final.def"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]
reason = "The round may only resize cells, swap thresholds and add buffers. The logic, pins, outline and clock tree stay as in the base, and every cell of the base keeps its place, since the cells that the round leaves are locked while the new and resized ones are legalized."
