# worst and total negative slack of one clock, and its failing endpoints
proc clock_slack {name delay} {
  set worst [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return {}
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  return [list $wns $tns $failing]
}

proc format_slack {figures} {
  if {![llength $figures]} {
    return {- - 0}
  }
  lassign $figures wns tns failing
  return [list [format %.1f $wns] [format %.1f $tns] $failing]
}

# placement is judged against 5% of each period, every later stage against zero
proc report_stage_timing {stage mode corner goal_share} {
  set summary $::report_dir/timing_${stage}_${mode}_$corner.tsv
  set channel [open $summary w]
  puts $channel "level\tstage\tmode\tcorner\tclock\tperiod_ps\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing\tgoal_ps\tmet"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set goal [expr {-$goal_share * $period}]
    set setup [clock_slack $name max]
    set hold [clock_slack $name min]
    set met yes
    if {![llength $setup] && ![llength $hold]} {
      set met untimed
    }
    if {[llength $setup] && [lindex $setup 0] < $goal} {
      set met no
    }
    if {[llength $hold] && [lindex $hold 0] < [expr {min($goal, 0.0)}]} {
      set met no
    }
    puts $channel [join [list $::design $stage $mode $corner $name [format %.1f $period] {*}[format_slack $setup] {*}[format_slack $hold] [format %.1f $goal] $met] \t]
    log_step [format "%s %s %s: setup %s ps, hold %s ps" $mode $corner $name [lindex [format_slack $setup] 0] [lindex [format_slack $hold] 0]]
  }
  close $channel

  set paths $::report_dir/timing_${stage}_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths
  report_checks -path_delay max -group_path_count 20 -format end >> $paths
  report_checks -path_delay min -group_path_count 20 -format end >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}

# wires as the stage left them: estimated from placement or global routes, extracted once routed
proc stage_parasitics {stage} {
  if {[regexp {route|final} $stage] && ![regexp {global} $stage]} {
    set_cut_resistance
    # extraction refuses a layout with shorts, and the timing is then read on estimated wires
    if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
      log_step "no extraction ($message), wires estimated from placement"
      estimate_parasitics -placement
      return
    }
    set spef $::out_dir/$stage.spef
    write_spef $spef
    foreach corner $::corners {
      read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}] $spef
    }
    log_step "parasitics extracted into $spef"
  } elseif {[regexp {global_route} $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc stage_after_tree {stage} {
  return [expr {$stage eq "final" || [scan $stage %d] >= 7}]
}

# the technology LEF gives the cuts no resistance, so they take the platform's values per via (kohm)
proc set_cut_resistance {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [[ord::get_db] getTech]
  foreach {-> via resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $via]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {1000.0 * $resistance}]
    }
  }
}
