# Global placement stage

source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/floorplan.odb
source flow/read_constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Close the SRAM channels to global placement, so that every register stays within reach of a spare island.
# Soft blockages alone let the SRAM enable registers sink to their pins deep in the channels.
set block [ord::get_db_block]
set channel_closures {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channel_closures [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Place again with each hidden layer's back end held round its activation copies, where asked for
if {$neuron_regions} {
  source flow/neuron_regions.tcl
  global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
}

source flow/spare_clocks.tcl
source flow/scan_stitch.tcl

# Legalize, so that the checks judge halos and taps on every cell
detailed_placement

# Open the channels again to the repair buffers that later stages put beside the SRAM pins
foreach blockage $channel_closures {
  odb::dbBlockage_destroy $blockage
}
puts "spare: [llength $channel_closures] SRAM channels closed during global placement"
check_placement
source flow/check_supplies.tcl
source flow/check_constraints.tcl

write_db $build_dir/place_global.odb
write_def $build_dir/place_global.def
write_verilog $build_dir/place_global.v
