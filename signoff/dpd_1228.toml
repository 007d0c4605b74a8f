include = ["signoff/dpd_1228.limits.toml", "signoff/dpd.implementation.toml"]
design = "designs/dpd_1228.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1228.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1228.sdc"]
