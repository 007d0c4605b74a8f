# Timing of the change order at both corners in one mode

source flow/settings.tcl
source flow/read_corners.tcl
set eco1_dir build/eco1
read_db $eco1_dir/final/dpd.odb
set mode $::env(TIMING_MODE)

# Extract once in the functional run, and let the shift run read the same parasitics
set spef $eco1_dir/final/dpd.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints after the parasitics, so that the port budgets count from the extracted clock arrivals
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc
source flow/read_constraints.tcl

# Whole-block slack, with the reports under the change's folder
set build_dir $eco1_dir
source flow/report_slack.tcl
report_slack_summary eco1_$mode
if {$mode eq "func"} {
  source flow/report_clocks.tcl
}

# Worst setup and hold through each pin that the change connected, every pin in the report and the worst on the log
set pins {}
set edits [open $eco1_dir/final/edits.txt]
foreach line [split [read $edits] "\n"] {
  if {[regexp {^(\S+/\S+): \S+ -> (\S+)$} $line -> pin net]} {
    lappend pins $pin
  }
}
close $edits
set paths [open $eco1_dir/reports/eco1_${mode}_paths.txt w]
set worst [dict create]
foreach pin [lsort -unique $pins] {
  set sta_pin [get_pins -quiet [string map {\\ {}} $pin]]
  if {![llength $sta_pin]} {
    error "eco1: no timing pin $pin"
  }
  foreach {corner side check} {slow max setup slow min hold fast max setup fast min hold} {
    set how -through
    set found [find_timing_paths -corner $corner -path_delay $side -through $sta_pin -group_path_count 1]
    if {![llength $found]} {
      set how -to
      set found [find_timing_paths -corner $corner -path_delay $side -to $sta_pin -group_path_count 1]
    }
    if {![llength $found]} {
      puts $paths "$mode $corner $check through $pin: no timed path"
      continue
    }
    set path [lindex $found 0]
    set line [format "%s %s %s through %s: slack %s ps, %s to %s" $mode $corner $check $pin \
      [sta::format_time [$path slack] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    puts $paths $line
    set key "$mode $corner $check"
    if {![dict exists $worst $key] || [$path slack] < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list [$path slack] $pin [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    report_checks -corner $corner -path_delay $side $how $sta_pin -fields {fanout capacitance slew} >> \
      $eco1_dir/reports/eco1_${mode}_paths_detail.txt
  }
}
close $paths

# Worst new path of each corner and check
dict for {key entry} $worst {
  lassign $entry slack pin start end
  puts "eco1: $key worst new path slack [sta::format_time $slack 1] ps, $start to $end"
}
