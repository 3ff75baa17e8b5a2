include = "signoff/cre.limits.toml"
design = "designs/cre_eco_metal.json"
name = "cre_eco_metal"
patience = 3

# Build folder of the revisions and their functional ECO
[vars]
build = "build"

# Release 1.4 on the timing ECO revision: metal revision 1's netlist, and the layout of the metal-only fix
[files]
synth = "$build/metal/synth/synth.v"
def = "$build/metal/eco/11_metal.def"
gds = "$build/metal/eco/11_metal.gds"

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
workload = "test=workload,cases=cases"

[[allow]]
what = "constant_output"
names = ["rec_tdata[63]", "res_tdata[13]", "res_tdata[14]", "res_tdata[15]", "res_tdata[29]", "res_tdata[30]", "res_tdata[31]", "s_axi_bresp", "s_axi_rresp"]
reason = "bits that the interface document defines as zero, and responses that are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the register port takes whole words only, so byte strobes, protection and the byte address bits are ignored, as the interface document says"

# The fix rewires the spare-cell base in the metal layers alone
[frozen]
start = "$build/spare/eco/10_spare.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
except = ["_012947_", "_013065_", "_013066_", "_024389_", "_024390_", "_024393_", "_024397_", "_024398_", "_024405_", "_026765_", "metal_lane0_flag", "metal_lane1_flag", "metal_lane1_flag_n", "metal_params8_decode", "metal_params8_low", "metal_params8_pair", "net5320", "net5331", "peak_eco_n45", "spare_29_low", "spare_52_low", "spare_54_low"]
reason = "Metal revision 1 connects spare cells of the base in the layers above M1. Every cell stays where the spare-cell base has it, fill included, so the base layers are those of that revision, and the pins, pin order, outline, clock tree and M1 wires stay as they are. Wires on M2 to M7 and vias from V1 up change on the nets that the fix rewires, and on neighbours that the router moves to make room. The M1 item also counts the V1 vias of a net, whose M1 pads lie inside the cells' M1 pins. The nets under except are those whose V1 vias differ, the only M1-layer change that the frozen check finds on them: the nets that the fix rewires gain or lose a via at each rewired pin, and the router puts the vias of each rerouted net again on the same pins, up to about 0.1 um from where they were. The metal-only rule lets vias from V1 up change. No M1 wire of these nets changed, and the mask comparison of the two GDS files (metal-masks) finds the merged M1 shapes equal."
