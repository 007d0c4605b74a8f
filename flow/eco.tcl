# Timing ECO on the routed layout

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/route.odb
source flow/report_slack.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Extract the routed layout and annotate both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/before.spef
}

# Read the constraints only now, because the port budgets take their reference register from the clock
# arrivals that the extracted parasitics give
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
report_slack_summary eco_before

# Record every cell's master and origin, and every net's pins
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew, load and fanout, then setup at SS and hold at both corners with the flow's margins, on the
# extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)

# Legalize the new and resized cells alone, with every unchanged cell locked in place
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or whose cells moved or changed, so that they are routed again
set moved 0
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set before {}
    if {[dict exists $cells_before [$inst getName]]} {
      set before [dict get $cells_before [$inst getName]]
    }
    if {$before ne [list [[$inst getMaster] getName] [$inst getOrigin]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex [dict get $cells_before $name] 1] ne [$inst getOrigin]} {
    incr moved
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [llength $touched] nets to route again"

# Route the changes, first globally and then in detail
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $touched]} {
  set reports $build_dir/reports
  file mkdir $reports
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set report [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "eco: $violations violations after detailed routing"
} else {
  puts "eco: no net changed, so the routing stands"
}
source flow/check_supplies.tcl

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
