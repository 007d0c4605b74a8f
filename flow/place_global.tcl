# Global placement stage

source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/floorplan.odb
source flow/read_constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# Legalize, so that the checks judge halos and taps on every cell
detailed_placement
check_placement
source flow/check_supplies.tcl
source flow/check_constraints.tcl

write_db $build_dir/place_global.odb
write_def $build_dir/place_global.def
write_verilog $build_dir/place_global.v
