source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

load_stage 4_global_place
stitch_scan_chains $scan_chains $scan_band $report_dir/scan_chains.tsv
save_stage 5_scan_chains
