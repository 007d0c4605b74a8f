# Scan enable tree

# Split located items in half along the longer side of their box until each group holds at most size items.
# Each item is {x y name}; the result is a list of groups.
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis [lsort -index 2 $items]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 $half-1] $size] [split_by_location [lrange $sorted $half end] $size]
}

proc group_centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / $count}]
  list $x $y
}

proc pin_location {pin} {
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give every group of loads a buffer at its centre, and return the buffers' input pins as new loads
proc buffer_groups {loads size cell name} {
  set inputs {}
  foreach group [split_by_location $loads $size] {
    set pins [get_pins [lmap item $group { lindex $item 2 }]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [group_centre $group] \
      -buffer_name $name -net_name $name]
    set input [get_pins [get_full_name $buffer]/A]
    lappend inputs [list {*}[pin_location $input] [get_full_name $input]]
    lappend ::scan_enable_cells $buffer
  }
  return $inputs
}

# Take out the buffers and inverter pairs that timing-driven placement put on the enable, so that every enable pin
# sits on the port's net
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set enable_iterms {}
set tree_cells {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      lappend tree_cells $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes the scan enable inverted"
    } elseif {$net ne $port_net} {
      lappend enable_iterms $iterm
    }
  }
}
foreach iterm $enable_iterms {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $tree_cells {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "scan: [llength $tree_cells] buffers and inverters taken off the scan enable, [llength $enable_iterms] pins moved to the port's net"

# Collect every scan and test enable pin on the port's net, with the clk_fab registers' pins apart where asked for
set fab_registers {}
if {$scan_enable_fab_leaves} {
  foreach cell [all_registers -clock clk_fab -cells] {
    dict set fab_registers [get_full_name $cell] 1
  }
}
set enable_loads {}
set fab_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"] {
  set load [list {*}[pin_location $pin] [get_full_name $pin]]
  if {[dict exists $fab_registers [get_full_name [get_cells -of_objects $pin]]]} {
    lappend fab_loads $load
  } else {
    lappend enable_loads $load
  }
}

# Build leaves over the enable pins, branches over the leaves, and a root at the port. The clk_fab leaves hang on
# the root, because their pins meet the crossing bound of one clk_core period in shift, not the shift period.
set scan_enable_cells {}
set fab_leaf_inputs {}
if {[llength $fab_loads]} {
  set fab_leaf_inputs [buffer_groups $fab_loads $scan_enable_fab_leaf_size $scan_enable_leaf_buffer scan_enable_fab_leaf]
}
set leaf_inputs [buffer_groups $enable_loads $scan_enable_leaf_size $scan_enable_leaf_buffer scan_enable_leaf]
set branch_inputs [buffer_groups $leaf_inputs $scan_enable_branch_size $scan_enable_branch_buffer scan_enable_branch]
lappend scan_enable_cells [insert_buffer -buffer_cell $scan_enable_root_buffer \
  -net [get_nets -of_objects [get_ports scan_en]] -buffer_name scan_enable_root -net_name scan_enable_trunk]

# Keep the tree as built. Functional repair sees the enable as a constant and would otherwise move loads between
# its buffers and resize them, which r12 showed to cost the shift crossing bound 8 ps.
set scan_enable_nets [lmap cell $scan_enable_cells { get_nets -of_objects [get_pins [get_full_name $cell]/Y] }]
set_dont_touch $scan_enable_cells
set_dont_touch $scan_enable_nets
if {[llength $fab_loads]} {
  puts "scan: [llength $fab_leaf_inputs] clk_fab leaves on the scan enable's root over [llength $fab_loads] enable pins"
}
puts "scan: scan enable tree of [llength $leaf_inputs] leaves and [llength $branch_inputs] branches over [llength $enable_loads] enable pins"
