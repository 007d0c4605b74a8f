# Scan shift mode for the timing views, 1.125 GS/s

source [file join [file dirname [info script]] grade_1125.sdc]
set clk_core_period 10000
set clk_fab_period 10000
set timing_mode shift

source [file join [file dirname [info script]] views_dpd.sdc]
