include = "signoff/cre.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cre/synth.v"
def = "build/cre/final.def"
gds = "build/cre/final.gds"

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
workload = "test=workload"
