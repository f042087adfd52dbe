source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

load_stage 1_floorplan
swap_scan_flops $report_dir/scan_swap.txt
report_design_area
save_stage 2_scan_swap
