# Grade of 1.2288 GS/s

# Sample clock period in func, and the bound on every crossing, one clk_core period
set grade_core_period 813.8
set crossing_bound 813.8

# East edge, DAC samples and blank at 65% of the period
set east_budget 529
