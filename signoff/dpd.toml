include = ["signoff/dpd.limits.toml", "signoff/dpd.implementation.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Guard after a blank, in clk_core cycles
[[goal]]
figure = "bench_guard_cycles"
min = 1
max = 1
