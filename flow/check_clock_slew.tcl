# Clock slew and port registers of the final layout

source flow/settings.tcl
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set clock_slew_limit $::env(CLOCK_SLEW_LIMIT)
}
if {[info exists ::env(CLOCK_PORT_BOUND)]} {
  set port_register_bound $::env(CLOCK_PORT_BOUND)
}

# Time the layout in the mode that CLOCK_CHECK_SDC names, else in the flow's own
if {[info exists ::env(CLOCK_CHECK_SDC)]} {
  set sdc_file $::env(CLOCK_CHECK_SDC)
}
if {![file exists $sdc_file]} {
  error "clock: no constraints file $sdc_file"
}
set mode [file rootname [file tail $sdc_file]]

source flow/read_corners.tcl
read_db $build_dir/final/dpd.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/dpd.spef
}
set ::clock_tree_built 1
source flow/read_constraints.tcl

# Read every clock pin at both corners
set reports [expr {[info exists ::env(CLOCK_CHECK_REPORTS)] ? $::env(CLOCK_CHECK_REPORTS) : "$build_dir/reports/clock_slew"}]
source flow/report_clocks.tcl
set channel [open $reports/clocks.txt]
set clock_text [read $channel]
close $channel
foreach corner {slow fast} {
  if {![regexp -line "^$corner clock slew worst (\[0-9.\]+) ps" $clock_text -> slew]} {
    error "clock: no $corner clock slew in $reports/clocks.txt"
  }
  dict set worst_slew $corner $slew
}

# Measure each port register from the mean arrival of its clock at each corner
set port_over 0
set port_report [open $reports/port_registers.txt w]
foreach clock {clk_core clk_fab} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set furthest 0
    set registers 0
    dict for {pin latency} $pins {
      if {[get_full_name [get_cells -of_objects $pin]] ni $port_registers} continue
      incr registers
      set distance [expr {abs($latency - $mean)}]
      puts $port_report "$corner $clock [format %.1f $distance] [get_full_name $pin]"
      if {$distance > $port_register_bound} {
        incr port_over
        puts "clock: $corner $clock port register [get_full_name $pin] is [format %.1f $distance] ps from the mean, over $port_register_bound ps"
      }
      set furthest [expr {max($furthest, $distance)}]
    }
    if {!$registers} {
      error "clock: no $clock port register among the sinks at the $corner corner"
    }
    dict set port_distance $clock $corner [format %.1f $furthest]
  }
}
close $port_report

# Give one line for the mode and stop on a pin over either limit
set core_period [get_property [get_clocks clk_core] period]
set summary "$mode (clk_core [format %g $core_period] ps) clock slew SS [dict get $worst_slew slow] ps, FF [dict get $worst_slew fast] ps (limit $clock_slew_limit ps at SS)"
foreach clock {clk_core clk_fab} {
  foreach {corner tag} {slow SS fast FF} {
    append summary ", $clock $tag [dict get $port_distance $clock $corner]"
  }
}
append summary " ps from the mean (bound $port_register_bound ps)"
puts "clock: summary $summary"
if {$slew_over || $port_over} {
  error "clock: $mode has $slew_over clock pins over $clock_slew_limit ps at the slow corner and $port_over port registers over $port_register_bound ps from the mean"
}
puts "clock: $mode passes, every clock pin within $clock_slew_limit ps at SS and every port register within $port_register_bound ps of the mean"
