# Hold on the scan links of the swapped launching flops

# Find the scan inputs that the swapped flops drive, directly or through the chain's buffers
set scan_inputs {}
foreach cell [get_cells $launch_flop_pattern] {
  foreach pin [get_fanout -from [get_pins [get_full_name $cell]/QN] -endpoints_only] {
    if {[string match */SI [get_full_name $pin]]} {
      lappend scan_inputs $pin
    }
  }
}
if {![llength $scan_inputs]} {
  error "scan hold: no scan input found behind $launch_flop_pattern"
}

# Pad each scan input that misses the hold margin at the fast corner with a buffer before the pin, and time again.
# Only the scan input gets the delay, so the functional loads of the flop keep their setup slack.
proc short_scan_inputs {pins margin} {
  set short {}
  foreach pin $pins {
    set path [find_timing_paths -corner fast -path_delay min -to $pin -group_path_count 1]
    if {[llength $path] && [sta::time_sta_ui [[lindex $path 0] slack]] < $margin} {
      lappend short $pin
    }
  }
  return $short
}

set padded 0
set short [short_scan_inputs $scan_inputs $hold_margin]
puts "scan hold: [llength $scan_inputs] scan inputs behind the launching flops, [llength $short] under $hold_margin ps at the fast corner"
for {set pass 1} {$pass <= $scan_hold_passes && [llength $short]} {incr pass} {
  foreach pin $short {
    insert_buffer -buffer_cell $scan_hold_buffer -load_pins $pin -buffer_name scan_hold -net_name scan_hold
    incr padded
  }
  estimate_parasitics -placement
  set short [short_scan_inputs $scan_inputs $hold_margin]
}
puts "scan hold: $padded buffers added, [llength $short] scan inputs still under $hold_margin ps"
