# Detailed routing stage

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/route_global.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/route_global.guide

# Route on M2 to M7, leaving M8 and M9 to the power mesh
set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $violations violations after detailed routing"

# Check antennas, which the kit does not rule, so any count is reported only
puts "route: [check_antennas] antenna violations"
source flow/check_supplies.tcl

write_db $build_dir/route.odb
write_def $build_dir/route.def
