source [file join [file dirname [info script]] .. common setup.tcl]

read_views
set netlist [find_netlist]
read_verilog $netlist
link_design $design
log_step "netlist $netlist"
read_mode_sdc $timing_mode
set_wire_values

# size from the synthesized cell area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {$cell_area * $scan_growth * $repair_growth / $final_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set die_width [expr {ceil(($aspect_ratio * $core_height + 2 * $core_margin) / $width_step) * $width_step}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
log_step [format "cell area %.1f um2, core %.1f um2, die %.3f x %.3f um" $cell_area $core_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# pins, placed again after the first global placement
save_pin_bands $pin_bands
constrain_pins $pin_bands
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
report_design_area

save_stage 1_floorplan
