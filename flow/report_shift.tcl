# Shift mode timing of the final layout

source flow/settings.tcl
if {[info exists ::env(REPORT_BUILD)]} {
  set build_dir $::env(REPORT_BUILD)
}
source flow/read_corners.tcl
read_db $build_dir/final/dpd.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/dpd.spef
}
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "constraints/shift.sdc"}]
source flow/read_constraints.tcl
source flow/report_slack.tcl
report_slack_summary shift

# Find every enable pin behind the buffers of the scan enable tree
set block [ord::get_db_block]
set enable_pins {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend enable_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {![llength $enable_pins]} {
  error "scan_en: no enable pin found behind the port"
}

# Read the largest slew at each enable pin, and the latest arrival after each clock's edge, which counts that
# clock's input delay and the tree
set reports $build_dir/reports
set enable_report [open $reports/scan_enable.txt w]
foreach corner {slow fast} {
  set worst_slew 0
  set slew_pin ""
  foreach pin $enable_pins {
    with_output_to_variable text [list report_slews -corner $corner -digits 2 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
      error "scan_en: no slew read at [get_full_name $pin]"
    }
    set slew [expr {max($rise_max, $fall_max)}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin [get_full_name $pin]
    }
  }
  set line "$corner slew worst [format %.1f $worst_slew] ps at $slew_pin, [llength $enable_pins] pins"
  puts $enable_report $line
  puts "scan_en: $line"

  set latest [dict create]
  foreach end [find_timing_paths -corner $corner -path_delay max -from [get_ports scan_en] \
      -group_path_count 100000 -endpoint_path_count 2] {
    set clock [get_name [$end startpoint_clock]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $arrival [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
  }
  foreach clock {clk_core clk_fab} {
    if {![dict exists $latest $clock]} {
      error "scan_en: no timed path from the port against $clock at the $corner corner"
    }
    lassign [dict get $latest $clock] arrival pin slack
    set line "$corner $clock arrival worst [format %.1f $arrival] ps at $pin, slack [format %.1f $slack] ps"
    puts $enable_report $line
    puts "scan_en: $line"
  }
}
close $enable_report
