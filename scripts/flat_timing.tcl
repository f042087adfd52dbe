set script_dir [file dirname [file normalize [info script]]]
source $script_dir/flat/partition_exceptions.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {text} {
  puts "\[flat\] $text"
}

# a failed input ends the session with exit code 1, and the report says why
proc fail {text} {
  puts "\[flat\] FAIL: $text"
  if {[info exists ::report_file]} {
    set channel [open $::report_file a]
    puts $channel "FAIL: $text"
    close $channel
  }
  exit 1
}

proc elapsed {} {
  return [format %.0f [expr {([clock milliseconds] - $::start_ms) / 1000.0}]]
}

set start_ms [clock milliseconds]

# arguments
set top_dir [setting FLAT_TOP]
set port_dir [setting FLAT_PORT]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT]
set sdc_dir [setting FLAT_SDC_DIR constraints]
set allow_no_top_spef [setting FLAT_NO_TOP_SPEF 0]
set with_partition_exceptions [setting FLAT_PARTITION_EXCEPTIONS 1]
set unannotated_limit_pct [setting FLAT_UNANNOTATED_PCT 0.1]
# endpoints are listed within these slacks (ps); the setup one reaches the port clocks' own slack
set window(max) [setting FLAT_SETUP_WINDOW 300]
set window(min) [setting FLAT_HOLD_WINDOW 100]
set instances [setting FLAT_INSTANCES {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}]
set top_reference [setting FLAT_TOP_REFERENCE $top_dir/reports]
set port_reference [setting FLAT_PORT_REFERENCE $port_dir/reports]
foreach name {FLAT_TOP FLAT_PORT FLAT_MODE FLAT_CORNER FLAT_OUT} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
if {$mode ni {otu4 otu2 scan} || $corner ni {ss tt ff}} {
  fail "mode $mode or corner $corner is not one of otu4, otu2, scan and ss, tt, ff"
}
file mkdir $out_dir
set tag ${mode}_$corner
set report_file $out_dir/$tag.rpt
close [open $report_file w]

# inputs
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram7_256x32}

# a level's extraction: of this mode and corner, of this corner, or one for all
proc level_spef {folder mode corner} {
  foreach name [list final_${mode}_$corner.spef final_$corner.spef final.spef] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  return ""
}

proc corner_libs {corner} {
  set tag [string toupper $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      lappend libs [file join $::platform_dir lib NLDM asap7sc7p5t_[string map [list @ $vt # $tag] $group]]
    }
  }
  # the memories have one typical view, which serves every corner
  foreach master $::sram_masters {
    lappend libs $::platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

set top_netlist $top_dir/final.v
set port_netlist $port_dir/final.v
set port_spef [level_spef $port_dir $mode $corner]
set top_spef [level_spef $top_dir $mode $corner]
set top_sdc $sdc_dir/osux_top_$mode.sdc
set port_sdc $sdc_dir/osux_port_$mode.sdc
foreach file [concat [list $top_netlist $port_netlist $top_sdc $port_sdc] [corner_libs $corner]] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
if {$port_spef eq ""} {
  fail "no SPEF of the partition in $port_dir (final_${mode}_$corner.spef, final_$corner.spef or final.spef)"
}
if {$top_spef eq "" && !$allow_no_top_spef} {
  fail "no SPEF of the top in $top_dir (final_${mode}_$corner.spef, final_$corner.spef or final.spef); FLAT_NO_TOP_SPEF=1 times the top's nets without wires"
}
if {$top_spef eq ""} {
  set top_parasitics "none: the top's nets are timed with pin loads only, no wire resistance or capacitance"
} else {
  set top_parasitics $top_spef
}
set header [list \
  "top_dir\t$top_dir" "port_dir\t$port_dir" "mode\t$mode" "corner\t$corner" \
  "top_netlist\t$top_netlist [file mtime $top_netlist]" "port_netlist\t$port_netlist [file mtime $port_netlist]" \
  "top_parasitics\t$top_parasitics" "port_parasitics\t$port_spef (read into each of [llength $instances] instances)" \
  "constraints\t$top_sdc" \
  "partition_exceptions\t[expr {$with_partition_exceptions ? "from $port_sdc" : "left out"}]"]
foreach line $header {
  note [string map {\t " "} $line]
}

# Cells with no connection at all (fillers and taps, 2.3 million at the top) are left out of a copy of
# each netlist, because they only slow the link.
proc strip_netlist {source target} {
  if {[file exists $target] && [file mtime $target] >= [file mtime $source]} {
    return $target
  }
  set partial $target.[pid]
  set input [open $source]
  set output [open $partial w]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(\);\s*$} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  file rename -force $partial $target
  return $target
}

file mkdir $out_dir/netlists
set top_linked [strip_netlist $top_netlist $out_dir/netlists/osux_top.v]
set port_linked [strip_netlist $port_netlist $out_dir/netlists/osux_port.v]

# link
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $top_linked
read_verilog $port_linked
link_design osux_top
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "osux_port" || ![llength [get_cells -quiet $instance/*]]} {
    fail "$instance is not linked to the partition netlist"
  }
}
note "linked at [elapsed] s"

# parasitics
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $instances {
  read_spef -path $instance $port_spef
}
note "parasitics read at [elapsed] s"

# constraints
set clock_tree_built 1
set SIGNOFF_MODE $mode
set env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $top_sdc} message]} {
  fail "$top_sdc does not load: $message"
}
if {![llength [all_clocks]]} {
  fail "$top_sdc creates no clock"
}
set_propagated_clock [all_clocks]

# partition clocks and the top clocks that reach their pins in each mode
set clock_maps {}
foreach instance $instances {
  set index [string range $instance end end]
  lappend clock_maps [dict get [dict create \
    otu4 [list otu4_clk otu4_clk_$index core_clk core_clk] \
    otu2 [list otu2_clk otu2_clk_$index core_clk core_clk] \
    scan [list scan_clk scan_clk]] $mode]
}
set exception_notes {}
if {$with_partition_exceptions} {
  if {[catch {apply_partition_exceptions $port_sdc $instances $clock_maps} exception_notes]} {
    fail "partition exceptions: $exception_notes"
  }
}
note "constraints read at [elapsed] s"

# every partition clock pin must be reached by a clock of the mode
foreach instance $instances {
  foreach port {core_clk port_clk} {
    set clocked 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $instance/$port]]] {
      if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      fail "no clock of mode $mode reaches $instance/$port"
    }
  }
}

proc level_of {name} {
  if {[regexp {^(u_port[0-7])/} $name -> instance]} {
    return $instance
  }
  return top
}

# Annotation. Outputs that drive nothing and tie cells have no net worth a SPEF entry, and a net across a
# partition edge is annotated on one side only (counted apart, judged by the level that drives it).
set annotation_file $out_dir/$tag.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach other [get_pins -quiet -of_objects $net] {
      set name [get_full_name $other]
      if {[get_property $other direction] eq "output" && $name ne [get_full_name $pin]} {
        dict set boundary [string map {\\ ""} $name] 1
      }
    }
  }
}
set counts {}
set section ""
set channel [open $annotation_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set level [level_of $name]
  if {$section eq "partial"} {
    dict incr counts $level,partial
    continue
  }
  if {[dict exists $boundary [string map {\\ ""} $name]]} {
    dict incr counts $level,boundary
    continue
  }
  # the top's own list is long and unjudged without its SPEF
  if {$level eq "top" && $top_spef eq ""} {
    dict incr counts $level,unannotated
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
    dict incr counts $level,unconnected
    continue
  }
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  if {![llength $inputs]} {
    dict incr counts $level,tie
    continue
  }
  dict incr counts $level,unannotated
}
close $channel
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  dict incr counts [level_of [get_full_name $pin]],drivers
}
foreach port [get_ports -quiet -filter "direction == input" *] {
  dict incr counts top,drivers
}
set annotation_lines [list [join {level drivers unannotated share_pct tie unconnected boundary partial judged} \t]]
set annotation_failures {}
foreach level [concat top $instances] {
  set row [list $level]
  foreach key {drivers unannotated} {
    lappend row [expr {[dict exists $counts $level,$key] ? [dict get $counts $level,$key] : 0}]
  }
  lassign $row -> drivers unannotated
  set share [expr {$drivers ? 100.0 * $unannotated / $drivers : 100.0}]
  lappend row [format %.3f $share]
  foreach key {tie unconnected boundary partial} {
    lappend row [expr {[dict exists $counts $level,$key] ? [dict get $counts $level,$key] : 0}]
  }
  if {$level eq "top" && $top_spef eq ""} {
    lappend row "no (no SPEF, allowed)"
  } elseif {$share > $unannotated_limit_pct} {
    lappend row "FAIL (limit $unannotated_limit_pct%)"
    lappend annotation_failures "$level: $unannotated of $drivers drivers ([format %.3f $share]%) have no parasitics"
  } else {
    lappend row "yes (limit $unannotated_limit_pct%)"
  }
  lappend annotation_lines [join $row \t]
}
note "annotation counted at [elapsed] s"

# paths
proc path_class {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return inside
  }
  return across
}

# worst path of each endpoint within the window, classed by where it starts and ends
proc collect_paths {delay window} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max $window] {
    set slack [get_property $end slack]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    if {[dict exists $worst $end_name] && [lindex [dict get $worst $end_name] 0] <= $slack} continue
    set clock [get_property $end endpoint_clock]
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    set start_name [get_full_name $start_pin]
    dict set worst $end_name [list $slack [path_class $start_name $end_name] $clock_name $start_name $start_pin $end_pin]
  }
  return $worst
}

proc tally {worst} {
  set figures {}
  dict for {end item} $worst {
    lassign $item slack class clock
    foreach key [list $class "$class,$clock"] {
      if {![dict exists $figures $key]} {
        dict set figures $key [list $slack 0.0 0]
      }
      lassign [dict get $figures $key] wns tns failing
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
      dict set figures $key [list $wns $tns $failing]
    }
  }
  return $figures
}

set paths(max) [collect_paths max $window(max)]
note "setup paths collected at [elapsed] s: [dict size $paths(max)] endpoints within $window(max) ps"
set paths(min) [collect_paths min $window(min)]
note "hold paths collected at [elapsed] s: [dict size $paths(min)] endpoints within $window(min) ps"
set figures(max) [tally $paths(max)]
set figures(min) [tally $paths(min)]

proc figure_words {figures key window} {
  if {![dict exists $figures $key]} {
    return [list ">$window" 0.0 0]
  }
  lassign [dict get $figures $key] wns tns failing
  return [list [format %.1f $wns] [format %.1f $tns] $failing]
}

set group_lines [list [join {mode corner group setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing} \t]]
foreach class {inside across top} {
  lappend group_lines [join [concat $mode $corner $class [figure_words $figures(max) $class $window(max)] [figure_words $figures(min) $class $window(min)]] \t]
}

# The top's own report times the partitions by their views, so its paths are the flat top and
# across groups. The partition's own report covers the inside group, with its clock named alone.
proc read_reference {file} {
  set rows {}
  if {![file exists $file]} {
    return $rows
  }
  set channel [open $file]
  set names [split [gets $channel] \t]
  while {[gets $channel line] >= 0} {
    set row {}
    foreach name $names value [split $line \t] {
      dict set row $name $value
    }
    dict set rows [dict get $row clock] $row
  }
  close $channel
  return $rows
}

proc worst_of {figures keys} {
  set found {}
  foreach key $keys {
    if {[dict exists $figures $key]} {
      set wns [lindex [dict get $figures $key] 0]
      if {$found eq "" || $wns < $found} {
        set found $wns
      }
    }
  }
  return $found
}

proc compare_line {label flat reference limit window} {
  if {$reference eq "" || $reference eq "-"} {
    return [join [list $label [expr {$flat eq "" ? ">$window" : [format %.1f $flat]}] - - "no reference figure"] \t]
  }
  if {$flat eq ""} {
    set verdict [expr {$reference > $window - $limit ? "both over the window" : "flat over the $window ps window, explain"}]
    return [join [list $label ">$window" [format %.1f $reference] - $verdict] \t]
  }
  set difference [expr {$flat - $reference}]
  set verdict [expr {abs($difference) > $limit ? "over $limit ps, explain" : "within $limit ps"}]
  return [join [list $label [format %.1f $flat] [format %.1f $reference] [format %+.1f $difference] $verdict] \t]
}

set compare_lines [list [join {check flat_ps reference_ps difference_ps verdict} \t]]
set top_rows [read_reference $top_reference/timing_final_$tag.tsv]
if {![dict size $top_rows]} {
  lappend compare_lines "no top report $top_reference/timing_final_$tag.tsv to compare with"
}
dict for {clock row} $top_rows {
  foreach {delay column label} {max setup_wns_ps setup min hold_wns_ps hold} {
    set flat [worst_of $figures($delay) [list "top,$clock" "across,$clock"]]
    lappend compare_lines [compare_line "top $label $clock (top and across)" $flat [dict get $row $column] 10 $window($delay)]
  }
}
set port_rows [read_reference $port_reference/timing_final_$tag.tsv]
if {![dict size $port_rows]} {
  lappend compare_lines "no partition report $port_reference/timing_final_$tag.tsv to compare with"
}
dict for {clock row} $port_rows {
  set flat_clocks [lmap map $clock_maps { expr {[dict exists $map $clock] ? [dict get $map $clock] : "-"} }]
  foreach {delay column label} {max setup_wns_ps setup min hold_wns_ps hold} {
    set flat [worst_of $figures($delay) [lmap name [lsort -unique $flat_clocks] { list inside,$name }]]
    lappend compare_lines [compare_line "partition $label $clock (inside)" $flat [dict get $row $column] 10 $window($delay)]
  }
}

# report
proc write_table {channel title lines} {
  puts $channel "\n$title"
  foreach line $lines {
    puts $channel "  [join [split $line \t] {  }]"
  }
}

set channel [open $report_file w]
puts $channel "flat timing of osux_top with the partition netlist in [llength $instances] instances, mode $mode, corner $corner"
foreach line $header {
  puts $channel "  [string map {\t ": "} $line]"
}
write_table $channel "parasitic annotation (drivers; tie, unconnected and boundary drivers counted apart)" $annotation_lines
write_table $channel "partition exceptions" $exception_notes
write_table $channel "groups (worst path of each endpoint within $window(max) ps of setup and $window(min) ps of hold slack)" $group_lines
write_table $channel "against each level's own report" $compare_lines
foreach delay {max min} label {setup hold} {
  foreach class {inside across top} {
    puts $channel "\nworst $label paths, group $class"
    set ranked {}
    dict for {end item} $paths($delay) {
      if {[lindex $item 1] eq $class} {
        lappend ranked $item
      }
    }
    set ranked [lsort -real -index 0 $ranked]
    if {![llength $ranked]} {
      puts $channel "  none within $window($delay) ps"
      continue
    }
    close $channel
    foreach item [lrange $ranked 0 1] {
      lassign $item slack class clock start_name start_pin end_pin
      set from [expr {[llength [get_ports -quiet $start_name]] ? [list -from [get_ports $start_name]] : [list -through $start_pin]}]
      report_checks {*}$from -to $end_pin -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_file
    }
    set channel [open $report_file a]
  }
}
close $channel
if {[llength $annotation_failures]} {
  fail "parasitics: [join $annotation_failures {; }]"
}

# clock arrivals at every register and SRAM clock pin, and at the driver of each partition clock pin
proc arrival_row {pin edge offset} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    return {}
  }
  set early [expr {$early - $offset}]
  set late [expr {$late - $offset}]
  return [list [format %.2f $early] [format %.2f $late] [format %.2f [expr {($early + $late) / 2.0}]]]
}

set channel [open $out_dir/${tag}_clock.tsv w]
foreach line $header {
  puts $channel "# $line"
}
puts $channel [join {level kind clock edge pin early_ps late_ps mean_ps} \t]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  foreach {edge option offset} [list rise -rise_clock 0.0 fall -fall_clock $half] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set row [arrival_row $pin $edge $offset]
      if {![llength $row]} continue
      set pin_name [get_full_name $pin]
      set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters ? "sram" : "register"}]
      puts $channel [join [concat [level_of $pin_name] $kind $name $edge [list $pin_name] $row] \t]
    }
  }
}
foreach instance $instances {
  foreach port {core_clk port_clk} {
    set net [get_nets -of_objects [get_pins $instance/$port]]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output"} continue
      foreach clock [get_property $pin clocks] {
        set row [arrival_row $pin rise 0.0]
        if {[llength $row]} {
          puts $channel [join [concat $instance partition_pin [get_name $clock] rise [list $instance/$port:[get_full_name $pin]] $row] \t]
        }
      }
    }
  }
}
close $channel

set channel [open $out_dir/$tag.tsv w]
foreach line $header {
  puts $channel "# $line"
}
foreach line $group_lines {
  puts $channel $line
}
close $channel
note "done at [elapsed] s: $report_file"
