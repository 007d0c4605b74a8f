# Clock slew, skew and port registers by corner

if {![info exists reports]} {
  set reports $build_dir/reports
}
file mkdir $reports
set clock_report [open $reports/clocks.txt w]

# Collect the input pins on every clock net: tree cells, gates, registers and SRAMs
set clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_cell" *] -filter "name == clk"] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set clock_pins {}
foreach name [dict keys $clock_nets] {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lappend clock_pins $pin
  }
}

# Read the largest slew at each clock pin
set slew_over 0
foreach corner {slow fast} {
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -corner $corner -digits 2 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
      error "clock: no slew read at [get_full_name $pin]"
    }
    set slew [expr {max($rise_max, $fall_max)}]
    if {$slew > $clock_slew_limit} {
      incr over
      puts $clock_report "$corner over [get_full_name $pin] [format %.1f $slew] ps"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line "$corner clock slew worst [format %.1f $worst] ps at $worst_pin, $over of [llength $clock_pins] pins over $clock_slew_limit ps"
  puts $clock_report $line
  puts "clock: $line"
  if {$corner eq "slow"} {
    set slew_over $over
  }
}

# Find the registers on port paths, leaving out the scan ports
set port_registers {}
set inputs [get_ports -filter "direction == input" {cfr_* dac_blank ahb_* rst_*}]
set outputs [get_ports -filter "direction == output" {dac_* tap_* ahb_*}]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}

# Compare the port registers with the mean arrival of their clock
foreach clock {clk_core clk_fab} {
  set sinks [::clock_arrival::sinks $clock]
  foreach corner {slow fast} {
    if {![dict exists $sinks $corner]} {
      error "clock: no sink latency for $clock at the $corner corner"
    }
  }
  dict for {corner pins} $sinks {
    set mean [::clock_arrival::mean $pins]
    set spread 0
    set far_register ""
    set earliest 1e9
    set latest -1e9
    set registers 0
    set register_earliest 1e9
    set register_latest -1e9
    dict for {pin latency} $pins {
      set earliest [expr {min($earliest, $latency)}]
      set latest [expr {max($latest, $latency)}]
      set cell [get_cells -of_objects $pin]

      # Keep the SRAM clock pins, which the sinks can include, out of the register skew
      if {[get_property $cell ref_name] ne $macro_cell} {
        incr registers
        if {$latency < $register_earliest} {
          set register_earliest $latency
          set earliest_register [get_full_name $pin]
        }
        if {$latency > $register_latest} {
          set register_latest $latency
          set latest_register [get_full_name $pin]
        }
      }
      if {[get_full_name $cell] ni $port_registers} continue
      if {abs($latency - $mean) > $spread} {
        set spread [expr {abs($latency - $mean)}]
        set far_register [get_full_name $pin]
      }
    }
    set line "$corner $clock latency mean [format %.1f $mean] ps, [format %.1f $earliest] to [format %.1f $latest] ps, port register furthest from the mean by [format %.1f $spread] ps at $far_register"
    puts $clock_report $line
    puts "clock: $line"
    set line "$corner $clock register skew [format %.1f [expr {$register_latest - $register_earliest}]] ps over $registers registers, [format %.1f $register_earliest] ps at $earliest_register to [format %.1f $register_latest] ps at $latest_register"
    puts $clock_report $line
    puts "clock: $line"
  }
}

# Read the latency at the SRAM clock pins
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_cell" *] -filter "name == clk"]
if {![llength $sram_clock_pins]} {
  error "clock: no $macro_cell clock pin found"
}
foreach corner {slow fast} {
  set latencies {}
  foreach pin $sram_clock_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock: no clk_core arrival read at [get_full_name $pin]"
    }
    lappend latencies [expr {($early + $late) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set line "$corner clk_core SRAM latency mean [format %.1f $mean] ps, [format %.1f [tcl::mathfunc::min {*}$latencies]] to [format %.1f [tcl::mathfunc::max {*}$latencies]] ps over [llength $latencies] clock pins"
  puts $clock_report $line
  puts "clock: $line"
}
close $clock_report
report_clock_skew > $reports/clock_skew.txt
