# Scan shift mode

set clk_core_period 10000
set clk_fab_period 10000
set scan_enable 1

source [file join [file dirname [info script]] dpd.sdc]
