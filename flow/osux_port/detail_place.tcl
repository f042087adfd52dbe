source [file join [file dirname [info script]] .. common setup.tcl]

load_stage 5_scan_chains
read_mode_sdc $timing_mode
set_wire_values
restrict_cells
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

record_stage 6_detail_place
save_stage 6_detail_place
