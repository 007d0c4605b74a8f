# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Follow a data net back through buffers and inverters to the flop that drives it
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock, leaving the spare flops off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
    dict set domain_of $inst $clock
  }
}

# Mark the first stages of synchronizers, whose data come from the other clock
set first_stages {}
foreach inst [dict keys $domain_of] {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "scan: [dict size $domain_of] flops, [dict size $first_stages] synchronizer first stages"

# Count the pins and ports that read a net
proc reader_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Order flops in serpentine strips of about 3 um from south to north
proc serpentine {insts} {
  set placed [lmap inst $insts {
    set location [$inst getLocation]
    list $inst [lindex $location 0] [lindex $location 1]
  }]
  set placed [lsort -integer -index 2 $placed]
  set strip_height [ord::microns_to_dbu 3.0]
  set low [lindex $placed 0 2]
  set strips {}
  foreach item $placed {
    dict lappend strips [expr {([lindex $item 2] - $low) / $strip_height}] $item
  }
  set order {}
  set forward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 1 [dict get $strips $strip]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap item $row {lindex $item 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

if {[lsort [dict keys $flops]] ne {clk_core clk_fab}} {
  error "scan: flops on clocks [dict keys $flops], expected clk_core and clk_fab"
}

# Split clk_core into bands of equal count, one chain each, and give clk_fab its own chain
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk_core] {list $inst [lindex [$inst getLocation] 1]}]]
set core_flops [lmap item $core_flops {lindex $item 0}]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $flops clk_fab]]

# Keep synchronizer first stages off the chain ends, so that no scan output reads one
set ordered {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [dict exists $first_stages [lindex $chain end]]} {
    incr position -1
    set moved [lindex $chain end]
    set chain [lreplace $chain end end]
    set chain [linsert $chain $position $moved]
  }
  lappend ordered $chain
}

# Stitch each chain from scan_in to scan_out through QN and SI, with SE on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $ordered {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous

  # Remove the tie that held the output low in the netlist, once nothing else reads it
  while {$tied ne "NULL" && [reader_count $tied] == 0} {
    set next "NULL"
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
    set tied $next
  }

  set clock [dict get $domain_of [lindex $chain 0]]
  puts "scan: chain $index on $clock, [llength $chain] flops"
  incr index
}
