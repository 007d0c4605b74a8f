# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the logic region: the core rows north of the SRAM band and its halo
set core [$block getCoreArea]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set region_x1 [$core xMin]
set region_x2 [$core xMax]
set region_y1 [expr {$band_top + [ord::microns_to_dbu $macro_halo]}]
set region_y2 [$core yMax]

# Collect the row pieces and the taps in each row
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Return the first x at or after start where width fits in the row piece between its taps
proc free_x {row start width} {
  set box [$row getBBox]
  set x [expr {max($start, [$box xMin])}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taps [$box yMin]]} {
      foreach tap [dict get $::taps [$box yMin]] {
        lassign $tap tap_x1 tap_x2
        if {$x < $tap_x2 && $tap_x1 < $x + $width} {
          set x $tap_x2
          set moved 1
        }
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "spare: no room for $width dbu at $start in row [$row getName]"
  }
  return $x
}

# Find the row piece that holds a point
proc row_at {x y} {
  foreach item $::rows {
    set box [[lindex $item 0] getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return [lindex $item 0]
    }
  }
  error "spare: no row at ($x, $y)"
}

# Place the islands on a grid of equal cells over the logic region, each island on two rows round its centre
set clock_net [[$block findBTerm clk_core] getNet]
set island 0
set created 0
set spare_area 0
for {set row_index 0} {$row_index < $spare_grid_rows} {incr row_index} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set centre_x [expr {$region_x1 + ($column + 0.5) * ($region_x2 - $region_x1) / $spare_grid_columns}]
    set centre_y [expr {$region_y1 + ($row_index + 0.5) * ($region_y2 - $region_y1) / $spare_grid_rows}]
    set prefix [format "spare_island%02d" $island]
    set lower [row_at $centre_x $centre_y]
    set upper [row_at $centre_x [expr {[[$lower getBBox] yMax] + 1}]]

    # Tie net of the island
    set tie_net [odb::dbNet_create $block ${prefix}_low]

    foreach row [list $lower $upper] cells [list $spare_island_lower $spare_island_upper] {
      set width 0
      foreach cell $cells {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
      }
      set start [expr {int(($centre_x - $width / 2.0 - [[$row getBBox] xMin]) / $site_width) * $site_width + [[$row getBBox] xMin]}]
      set x [free_x $row $start $width]
      foreach cell $cells {
        lassign $cell kind master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spare: no master $master_name"
        }
        set x [free_x $row $x [$master getWidth]]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]

        # Tie every input low, and put the flops' and the clock gate's clock pins on clk_core
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set pin [$inst findITerm [$mterm getName]]
          if {[$mterm getName] eq "CLK"} {
            $pin connect $clock_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $pin connect $tie_net
          } elseif {$kind eq "tie_low"} {
            $pin connect $tie_net
          }
        }
        incr created
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
    }
    $tie_net setDoNotTouch 1
    incr island
  }
}

# Keep every repair off the spares. The flops stay free until the clock tree is built, because the tree
# builder cannot connect a clock pin of a dont_touch cell.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spare: %d islands, %d cells, %.1f um2" $island $created [expr {double($spare_area) / $dbu / $dbu}]]
