source [file join [file dirname [info script]] .. common setup.tcl]

load_stage 6_detail_place
set view_dir $out_dir/views
file mkdir $view_dir

# one corner and no port drivers in this session, so the view keeps its own clock-to-output
read_mode_sdc $timing_mode 1
set_wire_values
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_timing_model -library_name ${design}_placed_ss -cell_name $design $view_dir/${design}_placed_ss.lib
log_step "views in $view_dir"
