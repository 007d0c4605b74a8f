# Functional mode for the timing views, 1.2288 GS/s

source [file join [file dirname [info script]] grade_1228.sdc]
set clk_core_period $grade_core_period
set clk_fab_period 2500
set timing_mode func

source [file join [file dirname [info script]] views_dpd.sdc]
