# Threshold voltage of chosen flops and cones

# Give a master of the same cell in another flavour
proc flavour_master {master flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
    return NULL
  }
  [ord::get_db] findMaster $name
}

set block [ord::get_db_block]

# Swap the launching flops of the activation stages to the flavour asked for
if {$launch_flop_flavour ne ""} {
  set swapped 0
  set kept 0
  foreach cell [get_cells $launch_flop_pattern] {
    set inst [$block findInst [get_full_name $cell]]
    set master [flavour_master [$inst getMaster] $launch_flop_flavour]
    if {$master eq "NULL"} {
      error "threshold: no $launch_flop_flavour flavour of [[$inst getMaster] getName] for [$inst getName]"
    }
    if {$master eq [$inst getMaster]} {
      incr kept
      continue
    }
    $inst swapMaster $master
    incr swapped
  }
  if {$swapped + $kept == 0} {
    error "threshold: no flop matches $launch_flop_pattern"
  }
  puts "threshold: $swapped launching flops swapped to $launch_flop_flavour, $kept already $launch_flop_flavour"
}

# Swap the logic cones of the chosen registers to SLVT. The walk goes back from their D pins and stops at
# registers, and tie cells are left out.
if {[llength $slvt_cone_registers]} {
  set cone {}
  foreach pattern $slvt_cone_registers {
    set inputs [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
    if {![llength $inputs]} {
      error "threshold: no register matches $pattern"
    }
    foreach cell [get_fanin -to $inputs -only_cells] {
      set name [get_full_name $cell]
      if {$name ne "" && ![get_property $cell is_sequential] && ![string match TIE* [get_property $cell ref_name]]} {
        dict set cone $name 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $cone] {
    set inst [$block findInst $name]
    set master [flavour_master [$inst getMaster] SL]
    if {$master eq "NULL"} {
      error "threshold: no SLVT flavour of [[$inst getMaster] getName] for $name"
    }
    if {$master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "threshold: [dict size $cone] cells in the cones of [llength $slvt_cone_registers] register groups, $swapped swapped to SLVT"
}

# Count the SLVT share as the project's check does, without tap, fill and decap cells, and stop over the cap
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {TAP|FILL|DECAP} $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $counted}]
puts "threshold: SLVT $slvt of $counted cells, [format %.1f $share]%"
if {$share > $slvt_cap} {
  error "threshold: SLVT share [format %.1f $share]% is over the cap of $slvt_cap%"
}
