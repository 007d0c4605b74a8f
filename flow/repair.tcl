# Timing repair stage

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/cts.odb

# Read the constraints again now that the tree is built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Repair slew and load left by the tree, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {$launch_flop_flavour ne ""} {
  source flow/scan_hold.tcl
}
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement
source flow/check_supplies.tcl
source flow/check_constraints.tcl

write_db $build_dir/repair.odb
write_def $build_dir/repair.def

# Report both corners
estimate_parasitics -placement
source flow/report_clocks.tcl
source flow/report_slack.tcl
report_slack_summary repair
report_design_area
