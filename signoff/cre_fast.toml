include = "signoff/cre_fast.limits.toml"
design = "designs/cre_fast.json"
name = "cre_fast"
patience = 3

# Build folder of the revisions and their ECO rounds
[vars]
build = "build"

# Release 1.3: release 1.1's ECO revision after the timing rounds at 909 ps
# The netlist that every round is proved equal to is release 1.1's synthesis of the patched RTL.
[files]
synth = "$build/peak/synth/synth.v"
def = "$build/fast/9_round2.def"
gds = "$build/fast/9_round2.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]
vars = { PERIOD = "909" }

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

# The timing rounds start from the routed 1.05 GHz revision of release 1.1
[frozen]
start = "$build/peak/eco/8_peak.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The rounds may only resize cells, swap thresholds and add buffers. The logic, pins, pin order, outline and clock tree stay as in release 1.1's ECO revision, and every cell of it keeps its place, since the cells that a round leaves are locked while the new and resized ones are legalized."
