# Finishing stage

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/eco.odb

# Fill every empty site, so that each row is continuous
filler_placement $fill_cells
check_placement
global_connect
source flow/check_supplies.tcl

# Write the final layout and netlist before extraction
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/dpd.odb
write_def $final_dir/dpd.def
write_verilog -remove_cells $fill_cells $final_dir/dpd.v
puts "final: wrote $final_dir/dpd.def, dpd.odb and dpd.v"

# Extract once and annotate both corners, which share the kit's one set of rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/dpd.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/dpd.spef
}

# Read the constraints after the parasitics, so that the port budgets count from the extracted clock arrivals
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report_clocks.tcl
if {$slew_over} {
  error "clock: $slew_over clock pins over $clock_slew_limit ps at the slow corner"
}
source flow/report_slack.tcl
report_slack_summary final
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical} {
  error "timing: $electrical slew and capacitance violations in the extracted layout"
}
report_design_area
report_cell_usage > $build_dir/reports/final_cells.txt
