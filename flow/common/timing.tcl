# per clock: worst and total negative setup slack, failing endpoints and the goal of 5% of the period
proc clock_slack {clock} {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return {}
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  return [list $wns $tns $failing]
}

proc report_placed_timing {mode} {
  set summary $::report_dir/timing_$mode.tsv
  set channel [open $summary w]
  puts $channel "level\tmode\tclock\tperiod_ps\twns_ps\ttns_ps\tfailing\tgoal_ps\tmet"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set goal [expr {-0.05 * $period}]
    set figures [clock_slack $clock]
    if {![llength $figures]} {
      puts $channel [join [list $::design $mode $name $period - - 0 [format %.1f $goal] untimed] \t]
      continue
    }
    lassign $figures wns tns failing
    set met [expr {$wns >= $goal ? "yes" : "no"}]
    puts $channel [join [list $::design $mode $name [format %.1f $period] [format %.1f $wns] [format %.1f $tns] $failing [format %.1f $goal] $met] \t]
    log_step [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing, goal %.1f ps" $mode $name $wns $tns $failing $goal]
  }
  close $channel

  set paths $::report_dir/timing_$mode.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $paths
  report_checks -path_delay max -group_path_count 20 -format end >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}
