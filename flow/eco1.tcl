# Change order 1: the blank release guard in spare cells

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/final/dpd.odb
set eco1_dir build/eco1
set change_dir $eco1_dir/final
file mkdir $change_dir
set block [ord::get_db_block]
set edits [open $change_dir/edits.txt w]

# Log every edit to the database
proc log_edit {text} {
  puts $::edits $text
  puts "eco1: $text"
}

proc find_register {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "$name\$_DFF_P_"} {
      return $inst
    }
  }
  error "eco1: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is open"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a net that belong to the function, leaving out scan inputs and the pins named in skip
proc functional_loads {net {skip {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" || [pin_name $iterm] in $skip} continue
    lappend loads $iterm
  }
  return $loads
}

# Clear dont_touch on exactly the objects that an edit needs, and remember them to set it again
set cleared {}
proc clear_dont_touch {object kind} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::cleared [list $object $kind]
    log_edit "dont_touch cleared on $kind [$object getName]"
  }
}

set touched_nets {}
proc touch {net} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

# Move one pin to a net, logging the change
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  clear_dont_touch $inst instance
  clear_dont_touch $net net
  if {$old ne "NULL"} {
    clear_dont_touch $old net
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  log_edit "[pin_name $iterm]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  log_edit "net $name created"
  return $net
}

# Registers of the output stage and their nets
set blanked [find_register u_output_stage.blanked]
set copy_i [find_register {u_output_stage.blank_copy[0]}]
set copy_q [find_register {u_output_stage.blank_copy[1]}]
set blanked_n [pin_net $blanked QN]
set copy_i_n [pin_net $copy_i QN]
set copy_q_n [pin_net $copy_q QN]

# Synthesis gives blank_copy[0] in true polarity through one inverter, which feeds blanked and the dac_i select
set copy_i_true [pin_net $blanked D]
set inverter [[$copy_i_true getFirstOutput] getInst]
if {![string match INV* [[$inverter getMaster] getName]] || [pin_net $inverter A] ne $copy_i_n} {
  error "eco1: blanked/D is not blank_copy\[0\] through an inverter"
}

# Pins that the new terms take over: the dac_i select, the dac_q select and the tap_valid enable
set select_i_loads [functional_loads $copy_i_true [list [pin_name [$blanked findITerm D]]]]
set select_q_loads [functional_loads $copy_q_n]
set tap_loads [functional_loads $blanked_n]
foreach {term loads} [list "dac_i select" $select_i_loads "dac_q select" $select_q_loads "tap_valid enable" $tap_loads] {
  if {[llength $loads] != 1} {
    error "eco1: the $term has [llength $loads] loads, expected 1"
  }
  log_edit "$term taken from [pin_name [lindex $loads 0]]"
}

# Take the island nearest to blanked whose first flip-flop is on the clk_core tree
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by) / [$::block getDbUnitsPerMicron]}]
}
set island ""
set island_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_island(\d+)_flop0$} [$inst getName] -> number]} continue
  if {![string match *clk_core [[[$inst findITerm CLK] getNet] getName]]} continue
  set reach [distance $inst $blanked]
  if {$reach < $island_distance} {
    set island $number
    set island_distance $reach
  }
}
set prefix spare_island$island
log_edit [format "island %s, %.1f um from blanked" $island $island_distance]
foreach kind {flop0 inv0 inv1 nand2 nor2 ao21 tie_low} {
  set spare($kind) [$block findInst ${prefix}_$kind]
  if {$spare($kind) eq "NULL"} {
    error "eco1: no ${prefix}_$kind"
  }
}

# Follow the scan chains from their inputs through buffers and inverters
proc next_scan_inputs {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  return $found
}
proc trace_chain {chain} {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set found [next_scan_inputs $net]
    if {[llength $found] == 0} {
      return $flops
    }
    set inst [[lindex $found 0] getInst]
    lappend flops $inst
    set net [pin_net $inst QN]
  }
}

# Join the chain flops nearest to the island. Only chains of the shorter length qualify, so that the longest
# chain of the block stays as it is.
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}
set shortest [tcl::mathfunc::min {*}[lmap {chain flops} $chains { llength $flops }]]
set best inf
dict for {chain flops} $chains {
  if {[llength $flops] != $shortest} continue
  foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
    set cost [expr {[distance $before $spare(flop0)] + [distance $spare(flop0) $after]}]
    if {$cost < $best} {
      set best $cost
      set join [list $chain $before $after [expr {[lsearch $flops $before] + 1}]]
    }
  }
}
lassign $join chain_joined before after position
log_edit [format "chain %d of %d flops, spare joins after %s at position %d, %.1f um of chain wire" \
  $chain_joined $shortest [$before getName] $position $best]

# Build the guard register and the new terms in the island, then route what changed
global_route -start_incremental

set blanked_true [new_net eco1_blanked]
set guard_n [new_net eco1_guard_n]
set guard_true [new_net eco1_guard]
set tap_enable [new_net eco1_tap_enable]
set select_i [new_net eco1_select_i]
set select_q_n [new_net eco1_select_q_n]

# Guard register: blanked in true polarity, one cycle later, read from its QN
move_pin $spare(inv0) A $blanked_n
move_pin $spare(inv0) Y $blanked_true
move_pin $spare(flop0) D $blanked_true
move_pin $spare(flop0) QN $guard_n
move_pin $spare(inv1) A $guard_n
move_pin $spare(inv1) Y $guard_true

# tap_valid enable, ~blanked & ~guard
move_pin $spare(nor2) A $blanked_true
move_pin $spare(nor2) B $guard_true
move_pin $spare(nor2) Y $tap_enable
move_pin [[lindex $tap_loads 0] getInst] [[[lindex $tap_loads 0] getMTerm] getName] $tap_enable

# dac_i zeroing select, blank_copy[0] | blanked
move_pin $spare(nand2) A $copy_i_n
move_pin $spare(nand2) B $blanked_n
move_pin $spare(nand2) Y $select_i
move_pin [[lindex $select_i_loads 0] getInst] [[[lindex $select_i_loads 0] getMTerm] getName] $select_i

# dac_q zeroing select in the polarity that its gate takes, ~blank_copy[1] & ~blanked; B stays on the tie
move_pin $spare(ao21) A1 $copy_q_n
move_pin $spare(ao21) A2 $blanked_n
move_pin $spare(ao21) Y $select_q_n
move_pin [[lindex $select_q_loads 0] getInst] [[[lindex $select_q_loads 0] getMTerm] getName] $select_q_n

# Scan: SI from the chain neighbour, QN to its former successor, SE from the neighbour's enable leaf
set chain_net [[$after findITerm SI] getNet]
move_pin $spare(flop0) SI $chain_net
move_pin $after SI $guard_n
move_pin $spare(flop0) SE [pin_net $before SE]

# Set dont_touch again on every object that had it
foreach entry $cleared {
  lassign $entry object kind
  $object setDoNotTouch 1
  log_edit "dont_touch set again on $kind [$object getName]"
}

# Take the wires off every changed net and route them again
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  log_edit "net [$net getName] routed again"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
set reports $eco1_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
log_edit "$violations violations after detailed routing"
source flow/check_supplies.tcl
close $edits

# Record the stitching and the spares in use
set record [open $change_dir/scan.txt w]
dict for {chain flops} $chains {
  set length [llength $flops]
  if {$chain == $chain_joined} {
    incr length
  }
  puts $record "scan: chain $chain on clk_core, $length flops"
}
puts $record "scan: chain $core_chains on clk_fab, [llength [trace_chain $core_chains]] flops"
puts $record "scan: chain $chain_joined joins [$spare(flop0) getName] after [string map {\\ {}} [$before getName]]"
close $record

set used [open $change_dir/spares_used.csv w]
puts $used "spare,master,island,function,pins"
foreach {kind function} {
  flop0 "register u_output_stage.guard"
  inv0 "term blanked"
  inv1 "term guard"
  nor2 "term ~blanked & ~guard"
  nand2 "term blank_copy[0] | blanked"
  ao21 "term ~blank_copy[1] & ~blanked"
} {
  set pins {}
  foreach iterm [$spare($kind) getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $used "[$spare($kind) getName],[[$spare($kind) getMaster] getName],$island,$function,[join $pins { }]"
}
close $used

write_db $change_dir/dpd.odb
write_def $change_dir/dpd.def
write_verilog -remove_cells $fill_cells $change_dir/dpd.v
puts "eco1: wrote $change_dir/dpd.def, dpd.odb and dpd.v"
