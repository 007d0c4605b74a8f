# Detailed placement stage

source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/place_global.odb
source flow/read_constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports, and build the scan enable tree, which case analysis keeps from buffer_ports and repair_design
buffer_ports -buffer_cell $buffer_cell
source flow/scan_enable_tree.tcl

# Repair slew, load and fanout
repair_design

# Set the threshold of the launching flops and cones, where asked for. This follows global placement, whose
# sizing would otherwise choose their thresholds again.
if {$launch_flop_flavour ne "" || [llength $slvt_cone_registers]} {
  source flow/threshold.tcl
}
detailed_placement
check_placement
source flow/check_supplies.tcl
source flow/check_constraints.tcl

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# Time the placed design at SS with ideal clocks
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/place_slack.txt w]
foreach clock {clk_core clk_fab} {
  set worst 0
  set total 0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  set line "$clock WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps, $count failing endpoints"
  puts $summary $line
  puts "timing: $line"
}
close $summary
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -fields {fanout capacitance} > $reports/place_paths.txt
report_checks -path_delay max -to [get_ports {dac_* tap_*}] -group_path_count 5 > $reports/place_outputs.txt
report_checks -path_delay max -from [get_ports {cfr_* dac_blank rst_core_n}] -group_path_count 5 > $reports/place_inputs.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
