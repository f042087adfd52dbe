source [file join [file dirname [info script]] .. common setup.tcl]

# fillers come with the ECO stage
load_stage 10_eco

global_connect
check_placement -verbose
report_design_area

record_stage final
save_stage final
write_verilog $out_dir/final.v
