include = "signoff/cre.limits.toml"
design = "designs/cre_peak.json"
name = "cre_spare"
patience = 3

# Release 1.4 on the base revision: release 1.1's function and netlist, and the layout with the spare set
[files]
synth = "build/peak/synth/synth.v"
def = "build/spare/base/10_spare.def"
gds = "build/spare/base/10_spare.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]
vars = { PERIOD = "1000" }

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

# The spares go into free sites of the routed 1.1 revision
[frozen]
start = "build/peak/base/8_peak.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "The spare-cell base adds the spare clusters, whose cells are named spare_*, with their inputs tied low and their outputs open, in free sites with every cell of the 1.1 revision locked. The spares join no clock and no chain, so the logic, pins, pin order, outline, placement and clock tree of the 1.1 revision stay as they are."
