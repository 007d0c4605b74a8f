# Clock tree stage

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/place.odb
source flow/read_constraints.tcl
source_hooks cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the tree is routed, not with the platform's mixed-layer figure
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build both trees. Skew is bounded so that the builder spends none of it on timing, which would move the
# port registers out of the window round the mean arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(CLOCK_TREE_OPTIONS)

# Give each SRAM clock pin a leaf driver of its own beside the pin, because an ICGx1 alone reaches about 77 ps
# of slew on its 25 fF
set sram_drivers 0
set block [ord::get_db_block]
foreach sram [get_cells -filter "ref_name == $macro_cell" *] {
  set inst [$block findInst [get_full_name $sram]]
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set outward [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1 : 1}]
  insert_buffer -buffer_cell $sram_clock_driver -net [get_nets -of_objects [get_pins [get_full_name $sram]/clk]] \
    -location [list [expr {$x + $outward * ($macro_halo + 1.0)}] $y] \
    -buffer_name sram_clock_driver_$sram_drivers -net_name sram_clock_$sram_drivers
  incr sram_drivers
}
puts "clock: $sram_drivers SRAM clock pins on leaf drivers of their own"

# Keep every later repair off the spare flops, now that the tree reaches their clock pins
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock: $spare_flops spare flops on the trees, held from repair"

# Legalize the tree cells
detailed_placement
check_placement
source flow/check_supplies.tcl

# Time the tree against the port budgets that follow the mean arrival
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Upsize the driver of each clock net with a pin over the slew limit at SS. The builder can leave a cluster of
# clock gates 30 um across on a BUFx8 (placement seed 2 at the grade: 69 ps).
set stronger_clock_buffer {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    with_output_to_variable text [list report_slews -corner slow -digits 2 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "clock: no slew read at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $rise, $fall)}]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$worst <= $clock_slew_limit || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![dict exists $stronger_clock_buffer $master]} {
    error "clock: [$net getName] reaches [format %.1f $worst] ps at SS, and its driver $master has no stronger clock buffer"
  }
  replace_cell [$driver getName] [dict get $stronger_clock_buffer $master]
  puts "clock: [$driver getName] from $master to [dict get $stronger_clock_buffer $master], [$net getName] at [format %.1f $worst] ps"
  incr upsized
}
if {$upsized} {
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
puts "clock: $upsized clock drivers upsized for slew"

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
source flow/report_clocks.tcl
source flow/report_slack.tcl
report_slack_summary cts
