# Coromandel-DPD limits

kind = "block"
kit = "asap7"

# Size ceiling, twice the planned size of about 25,000 cells at four hidden neurons
cells = 50000

[limits]
ir_drop_pct = 3

# Clock-domain crossings, one clk_core period
[timing]
max_delay_ns = 0.889

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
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

# West edge, CFR samples
[[timing.port]]
name = "cfr_*"
modes = ["func"]
input_ns = [0.0, 0.356]

# East edge, blank input and DAC samples
[[timing.port]]
name = "dac_blank"
modes = ["func"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.578]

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

# IR budget for each SRAM
[power]
macro_mw = { fakeram7_128x64 = 3.0 }

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Input-to-output latency in clk_core cycles, frozen at 15 at RTL freeze (at most 22)
[[goal]]
figure = "bench_latency_cycles"
min = 15
max = 15

# Blank assertion to zero output, in clk_core cycles
[[goal]]
figure = "bench_blank_cycles"
max = 3

# Outline fixed at RTL freeze: die 144.72 by 97.20 um, a 3:2 rectangle at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 14066.0
max = 14067.5
