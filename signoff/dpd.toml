include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dpd.v"
def = "build/flow/final/dpd.def"
gds = "build/flow/final/dpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after global placement"
