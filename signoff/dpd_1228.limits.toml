# Coromandel-DPD limits, 1.2288 GS/s grade

kind = "block"
kit = "asap7"

# Size ceiling, twice the planned size of about 25,000 cells at four hidden neurons
cells = 50000

[limits]
ir_drop_pct = 3

# Clock-domain crossings, one clk_core period of the grade
[timing]
max_delay_ns = 0.8138

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# West edge, CFR samples: the neighbour's launch and wire are the same in ps at this grade
[[timing.port]]
name = "cfr_*"
modes = ["func"]
input_ns = [0.0, 0.356]

# East edge, blank input and DAC samples at 65% of the period
[[timing.port]]
name = "dac_blank"
modes = ["func"]
input_ns = [0.0, 0.529]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.529]

# North edge, capture tap
[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# North edge, AHB-Lite on clk_fab
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

# IR budget for each SRAM, 3 mW scaled to 1.2288 GHz and rounded up
[power]
macro_mw = { fakeram7_128x64 = 3.3 }

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Input-to-output latency in clk_core cycles, frozen at 15
[[goal]]
figure = "bench_latency_cycles"
min = 15
max = 15

# Blank assertion to zero output, in clk_core cycles
[[goal]]
figure = "bench_blank_cycles"
max = 3

# Zero samples after blank is released
[[goal]]
figure = "bench_guard_cycles"
min = 1
max = 1

# Outline of release 1.1: die 144.72 by 97.20 um
[[goal]]
figure = "die_area_um2"
min = 14066.0
max = 14067.5
