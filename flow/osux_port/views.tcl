source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/timing.tcl

# one corner in each session, so that its view keeps its own clock-to-output
set corner [setting PNR_CORNER ss]
load_stage final $corner
set view_dir $out_dir/views
file mkdir $view_dir

# no port drivers, because write_timing_model would count them into every arc
set clock_tree_built 1
read_mode_sdc $timing_mode 1
set_wire_values
stage_parasitics final

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
log_step "views for $corner in $view_dir"
