# Global routing stage

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/repair.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Route on M2 to M7 with clocks from M5 up, so that M8 and M9 carry only power
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "route: global routing ended without overflow"

# Repair timing on the routed estimates and route the changes
estimate_parasitics -global_routing
source flow/report_slack.tcl
report_slack_summary route_global_before
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
puts "route: the repaired nets routed without overflow"
check_placement
source flow/check_supplies.tcl

write_db $build_dir/route_global.odb
write_def $build_dir/route_global.def
write_guides $build_dir/route_global.guide

estimate_parasitics -global_routing
report_slack_summary route_global
