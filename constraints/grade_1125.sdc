# Grade of 1.125 GS/s

# Sample clock period in func, and the bound on every crossing, one clk_core period
set grade_core_period 889
set crossing_bound 889

# East edge, DAC samples and blank at 65% of the period
set east_budget 578
