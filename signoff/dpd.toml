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

# Resets arrive with the data of their own edge
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.125]

# Scan ports, chain 7 on clk_fab
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

# Driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3
