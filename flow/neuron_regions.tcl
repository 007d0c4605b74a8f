# Regions for the back end of each hidden layer

# Each hidden layer's sum registers, carry-propagate adders, result registers, activations, activation parameters
# and activation copies go into one column of the logic rows, centred where the first global placement put the
# copies. The result to activation path is the slowest of the layer, and its neurons otherwise stretch it across
# half the die. The tree stage before it has the slack to take the longer wires to the column.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set column_y1 [expr {$band_top + [ord::microns_to_dbu $macro_halo]}]
set column_y2 [$core yMax]

foreach layer {1 2} {
  set members {}

  # Take the registers, then the logic cones of the result registers and the copies
  foreach pattern [lmap group $neuron_region_registers {string map [list LAYER $layer] $group}] {
    set cells [get_cells $pattern]
    if {![llength $cells]} {
      error "regions: no register matches $pattern"
    }
    foreach cell $cells {
      dict set members [get_full_name $cell] 1
    }
  }
  foreach pattern [lmap group $neuron_region_cones {string map [list LAYER $layer] $group}] {
    foreach cell [get_fanin -to [get_pins -of_objects [get_cells $pattern] -filter "name == D"] -only_cells] {
      set name [get_full_name $cell]
      if {$name ne "" && ![get_property $cell is_sequential]} {
        dict set members $name 1
      }
    }
  }

  # Centre the column on the copies and size it for the members at the region's density
  set copies [get_cells [string map [list LAYER $layer] $neuron_region_anchor]]
  set x_sum 0
  foreach cell $copies {
    set x_sum [expr {$x_sum + [lindex [[$block findInst [get_full_name $cell]] getLocation] 0]}]
  }
  set centre [expr {$x_sum / [llength $copies]}]
  set area 0
  foreach name [dict keys $members] {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {round($area / $neuron_region_density / ($column_y2 - $column_y1))}]
  set x1 [expr {max([$core xMin], $centre - $width / 2)}]
  set x2 [expr {min([$core xMax], $x1 + $width)}]

  set region [odb::dbRegion_create $block layer${layer}_back_end]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $column_y1 $x2 $column_y2
  foreach name [dict keys $members] {
    $region addInst [$block findInst $name]
  }
  puts "regions: layer $layer, [dict size $members] cells in x [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um"
}
