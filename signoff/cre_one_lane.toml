include = "signoff/cre_one_lane.limits.toml"
design = "designs/cre_one_lane.json"
name = "cre_one_lane"
patience = 3

# Layout of the release
# Release 1.3 signs off the layout of the read-back round. Release 1.2's routed layout is build/one_lane/cre/final.
[vars]
layout = "build/one_lane/cre/eco/9_readback"

# Revision 1.1 at one lane, implemented from its own synthesis at the implementation period
[files]
synth = "build/one_lane/cre/synth.v"
def = "$layout.def"
gds = "$layout.gds"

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
names = ["rec_tdata[63]", "res_tdata[13]", "res_tdata[14]", "res_tdata[15]", "res_tdata[16]", "res_tdata[17]", "res_tdata[18]", "res_tdata[19]", "res_tdata[20]", "res_tdata[21]", "res_tdata[22]", "res_tdata[23]", "res_tdata[24]", "res_tdata[25]", "res_tdata[26]", "res_tdata[27]", "res_tdata[28]", "res_tdata[29]", "res_tdata[30]", "res_tdata[31]", "s_axi_bresp", "s_axi_rresp"]
reason = "bits that the interface document defines as zero (the second lane's half of the residual beat at one lane), and responses that are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the register port takes whole words only, so byte strobes, protection and the byte address bits are ignored, as the interface document says"

# The read-back round starts from the routed layout of release 1.2
[frozen]
start = "build/one_lane/cre/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_066352_"]
reason = "The round only gives two slow stages stronger drivers. The logic, pins, pin order, outline and clock tree stay as in release 1.2's layout. The NAND2x2 that takes the place of _066352_ is one site wider than the room there, so it moves to the next row; every other cell keeps its place."
