# Floorplan stage

source flow/settings.tcl
source flow/read_design.tcl
read_verilog $netlist
link_design $top
source flow/read_constraints.tcl
set_dont_use $dont_use_cells

# Outline, rows and tracks
source $build_dir/plan/outline.tcl
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM band. place_macro lifts each SRAM 0.024 um off the south core edge, which puts its M4 pins on tracks.
set block [ord::get_db_block]
source $build_dir/plan/macros.tcl
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}

# Check that every macro lies in the core, off the other macros
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "floorplan: [llength $macros] macros placed and legal"

# Keep placement out of the halo round each SRAM, which has no rows
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Keep the datapath out of the channels between the SRAM stacks
foreach channel $channel_blockages {
  lassign [lmap value $channel {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# Cut rows round the macros and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cut every row piece that has no tap, since its cells would lie too far from one
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set tapped 0
  foreach tap $taps {
    if {[$tap yMin] == [$row_box yMin] && [$tap xMin] >= [$row_box xMin] && [$tap xMax] <= [$row_box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    odb::dbRow_destroy $row
    incr cut
  }
}
puts "floorplan: [llength [$block getRows]] rows, [llength $taps] taps, $cut untapped row pieces cut"

# Pins by edge
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build_dir/plan/pins.tcl

# Power grid
source flow/pdn.tcl

# Scan flop swap
source flow/scan_swap.tcl

# Spare cell islands, placed and fixed before global placement
source flow/spare_cells.tcl
source flow/check_supplies.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
