# Scan shift mode for the timing views

source [file join [file dirname [info script]] grade_1125.sdc]
set clk_core_period 10000
set clk_fab_period 10000
set timing_mode shift

# Run dpd.sdc without its set_driving_cell lines, as views.sdc does for the functional mode
set views_source [open [file join [file dirname [info script]] dpd.sdc]]
set views_text [read $views_source]
close $views_source
set views_port_drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $views_text]
eval [regsub -all -line {^\s*set_driving_cell\s.*$} $views_text ""]
