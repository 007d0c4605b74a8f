# Clock slew of the final layout

source flow/settings.tcl
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set clock_slew_limit $::env(CLOCK_SLEW_LIMIT)
}
source flow/read_corners.tcl
read_db $build_dir/final/dpd.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/dpd.spef
}

# Read every clock pin at both corners and stop on one over the limit at SS
set reports $build_dir/reports/clock_slew
source flow/report_clocks.tcl
if {$slew_over} {
  error "clock: $slew_over clock pins over $clock_slew_limit ps at the slow corner"
}
puts "clock: every clock pin is within $clock_slew_limit ps at the slow corner"
