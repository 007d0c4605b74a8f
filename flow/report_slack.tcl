# Slack by corner and clock

proc report_slack_summary {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  set summary [open $reports/${stage}_slack.txt w]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_fab} {
      foreach {side check} {max setup min hold} {
        set worst_path [find_timing_paths -corner $corner -path_group $clock -path_delay $side -group_path_count 1]
        set worst [expr {[llength $worst_path] ? [[lindex $worst_path 0] slack] : 0}]
        set total 0
        set count 0
        foreach path [find_timing_paths -corner $corner -path_group $clock -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [$path slack]}]
          incr count
        }
        set line "$corner $clock $check WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps, $count failing endpoints"
        puts $summary $line
        puts "timing: $line"
      }
    }
    report_checks -corner $corner -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {fanout capacitance slew} \
      > $reports/${stage}_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 50 -endpoint_path_count 1 -fields {fanout capacitance slew} \
      > $reports/${stage}_hold_$corner.txt
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  puts "timing: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
}
