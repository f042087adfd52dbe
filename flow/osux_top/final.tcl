source [file join [file dirname [info script]] .. common setup.tcl]

load_stage 9_detail_route

filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area

record_stage final
save_stage final
write_verilog $out_dir/final.v
