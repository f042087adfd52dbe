source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/timing.tcl

set mode [setting PNR_MODE $timing_mode]
load_stage 6_detail_place
read_mode_sdc $mode
set_wire_values
estimate_parasitics -placement
report_placed_timing $mode
