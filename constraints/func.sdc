# Functional mode

set clk_core_period 889
set clk_fab_period 2500
set timing_mode func

source [file join [file dirname [info script]] dpd.sdc]
