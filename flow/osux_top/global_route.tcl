source [file join [file dirname [info script]] .. common setup.tcl]

load_stage 7_clock_tree $repair_corners
set clock_tree_built 1
read_scenes $repair_modes
set_wire_values
restrict_cells

file delete $report_dir/congestion.rpt $report_dir/congestion_repaired.rpt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers share} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes, then route again around the moved and added cells. Limits were
# repaired after the tree: repair_design on the global routes of the top had buffered 239,283 nets
# and was still running after 45 minutes.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The router keeps the first route's markers and writes them into the second report when it stores
# none of its own, so they are removed first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -verbose -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# the report is written only where the route left markers
proc route_overflow {report} {
  set overflow 0
  if {[[ord::get_db_block] findMarkerCategory "Global route"] ne "NULL"} {
    set channel [open $report]
    foreach {-> tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr overflow $tracks
    }
    close $channel
  }
  return $overflow
}
set overflow [route_overflow $report_dir/congestion_repaired.rpt]
report_design_area
record_stage 8_global_route
save_stage 8_global_route

# A residue of a few tracks after repair is routed again with more rounds of rip-up and reroute
# before detailed routing may start; the new netlist left one track on M3 beside the east slot links.
# The router ends after the same 26 rounds either way, but from the history of the route before, so
# the new route lands elsewhere: 20 then 26 tracks and 25 then 33 on the layouts with the
# multiplexers' cells kept. It replaces the saved route only where it overflows less.
if {$overflow > 0} {
  log_step "global routes after repair overflow by $overflow tracks, routed again"
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $report_dir/congestion_retried.rpt
  global_route -verbose -congestion_iterations 200 -congestion_report_file $report_dir/congestion_retried.rpt
  set retried [route_overflow $report_dir/congestion_retried.rpt]
  if {$retried < $overflow} {
    file delete $report_dir/congestion_repaired.rpt
    if {[file exists $report_dir/congestion_retried.rpt]} {
      file rename $report_dir/congestion_retried.rpt $report_dir/congestion_repaired.rpt
    }
    set overflow $retried
    record_stage 8_global_route
    save_stage 8_global_route
  } else {
    log_step "routed again: $retried tracks, so the saved route stands"
  }
}
set channel [open $report_dir/overflow.txt w]
puts $channel $overflow
close $channel
log_step "global routes after repair overflow by $overflow tracks"
