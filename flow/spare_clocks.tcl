# Spare flop clocks

# Move the second flop of each island within reach of a clk_fab register onto clk_fab, so that the AHB slave
# has spare flops of its own domain
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $spare_reach]
set fab_net [[$block findBTerm clk_fab] getNet]
set fab_registers {}
foreach cell [all_registers -clock clk_fab -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend fab_registers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $fab_registers]} {
  error "spare: no clk_fab register found"
}

# Measure from a register to the island's box
proc box_distance {a b} {
  lassign $a a_x1 a_y1 a_x2 a_y2
  lassign $b b_x1 b_y1 b_x2 b_y2
  set dx [expr {max(0, max($a_x1 - $b_x2, $b_x1 - $a_x2))}]
  set dy [expr {max(0, max($a_y1 - $b_y2, $b_y1 - $a_y2))}]
  return [expr {hypot($dx, $dy)}]
}

set moved 0
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_island\d+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
foreach island [lsort [dict keys $islands]] {
  set members [dict get $islands $island]
  set box [[lindex $members 0] getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach inst $members {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set island_box [list $x1 $y1 $x2 $y2]
  foreach register $fab_registers {
    if {[box_distance $register $island_box] <= $reach} {
      set clock_pin [[$block findInst ${island}_flop1] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $fab_net
      incr moved
      break
    }
  }
}
puts "spare: [dict size $islands] islands, $moved with a clk_fab flop"
