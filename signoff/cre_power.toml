include = "signoff/cre_power.limits.toml"
design = "designs/cre_power.json"
name = "cre_power"
patience = 3

# Build folder
[vars]
build = "build"

# Release 1.5: the power revision's own netlist and its layout with the spare set
[files]
synth = "$build/power/cre/synth.v"
def = "$build/power/spare/power/10_spare.def"
gds = "$build/power/spare/power/10_spare.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]
vars = { PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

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

# The revision takes the place of the 1.05 GHz product on the chip
[frozen]
start = "$build/metal/eco/11_metal.def"
keep = ["pins", "pin_order", "outline"]
reason = "The power revision is laid out afresh from RTL, so cells, placement, wires and the clock tree may all change. It must drop into the place of release 1.4's 1.05 GHz product on the chip, so its outline and every pin's shape, layer, edge and order stay as that product's routed layout has them."
