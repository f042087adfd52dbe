source [file join [file dirname [info script]] .. common setup.tcl]

# detailed routing starts only from global routes that overflow by no more than the settings allow
set channel [open $report_dir/overflow.txt]
set overflow [string trim [read $channel]]
close $channel
if {$overflow > $overflow_allowed} {
  error "the global routes overflow by $overflow tracks, more than $overflow_allowed"
}
log_step "global routes overflow by $overflow tracks"

load_stage 8_global_route $repair_corners
set clock_tree_built 1
read_scenes $repair_modes
set_wire_values

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
record_stage 9_detail_route [list router_violations [detailed_route_num_drvs]]
save_stage 9_detail_route
