# Block constraints for the timing views

# Run dpd.sdc without its set_driving_cell lines. A timing model can count a port's driving cell into every
# arc, and the top would then add its own driver on top of that.
# The lines are kept in views_port_drivers, so that the written constraints can have them back.
set views_source [open [file join [file dirname [info script]] dpd.sdc]]
set views_text [read $views_source]
close $views_source
set views_port_drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $views_text]
eval [regsub -all -line {^\s*set_driving_cell\s.*$} $views_text ""]
