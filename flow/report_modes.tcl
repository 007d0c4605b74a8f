# Timing of one stage in one mode

# Read the stage's database at both corners, with the extracted parasitics of the final one. Before the clock
# tree the clocks are ideal.
source flow/settings.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
source flow/read_corners.tcl
if {$stage eq "final"} {
  read_db $build_dir/final/dpd.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/dpd.spef
  }
} else {
  read_db $build_dir/$stage.odb
}
set ::clock_tree_built [expr {$stage ni {place_global place}}]
set reports $build_dir/reports
file mkdir $reports

# Read the mode's constraints, one mode a session, because case analysis of func would stay in force. The reports
# are named by the constraints file, so that one layout can be timed at both grades.
if {$mode eq "shift"} {
  set sdc_file [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "constraints/shift.sdc"}]
}
source flow/read_constraints.tcl
set constraints [file rootname [file tail $sdc_file]]
if {$stage ne "final"} {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}

# Worst slack, total and count of each check and path group, the crossings' bound (path delay) included
set summary [open $reports/${stage}_${constraints}_slack.txt w]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} continue
      set worst_path [find_timing_paths -corner $corner -path_group [list $group] -path_delay $side -group_path_count 1]
      if {![llength $worst_path]} {
        if {$group in {clk_core clk_fab}} {
          error "timing: no $check path of $group in $mode at the $corner corner"
        }
        continue
      }
      set worst [[lindex $worst_path 0] slack]
      set total 0
      set count 0
      foreach path [find_timing_paths -corner $corner -path_group [list $group] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
        incr count
      }
      set line "$mode $corner $group $check WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps, $count failing endpoints"
      puts $summary $line
      puts "timing: $line"
    }
  }
}
close $summary

# List every clk_core end at SS for setup and at FF for hold, worst first, one line each: slack, launch and
# capture flops with their cells, and the count of cells between them
foreach {side corner} {max slow min fast} {
  set listing [open $reports/${stage}_${constraints}_${side}_ends.tsv w]
  puts $listing "slack\tstartpoint\tstart_cell\tendpoint\tend_cell\tlevels"
  foreach path [find_timing_paths -corner $corner -path_group clk_core -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [$path startpoint]
    set end [$path endpoint]
    set cells {}
    foreach pin [[$path path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] 1
      }
    }
    set start_name [get_full_name $start]
    set start_cell port
    if {[string first / $start_name] >= 0} {
      set start_name [get_full_name [get_cells -of_objects $start]]
      set start_cell [get_property [get_cells -of_objects $start] ref_name]
    }
    set end_cell port
    if {[string first / [get_full_name $end]] >= 0} {
      set end_cell [get_property [get_cells -of_objects $end] ref_name]
    }
    puts $listing [join [list [sta::format_time [$path slack] 2] $start_name $start_cell \
      [get_full_name $end] $end_cell [expr {[dict size $cells] - 2}]] "\t"]
  }
  close $listing
}
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > $reports/${stage}_${constraints}_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > $reports/${stage}_${constraints}_hold_paths.txt
