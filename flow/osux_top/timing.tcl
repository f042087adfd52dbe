source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/timing.tcl
source $flow_dir/common/clock.tcl

set stage [setting PNR_STAGE 6_detail_place]
set mode [setting PNR_MODE $timing_mode]
set corner [setting PNR_CORNER ss]
load_stage $stage $corner
set clock_tree_built [stage_after_tree $stage]
read_mode_sdc $mode 0 $mode
set scene ${mode}_$corner
define_scene $scene -mode $mode -liberty [concat [corner_libs $corner] [macro_libs $corner]]
set_wire_values

# Routed stages are timed on their own extraction only, read into the scene of this mode and
# corner. A layout that the extraction refuses stops the report rather than fall back to estimates.
if {[regexp {^(9_detail_route|10_eco|final)$} $stage]} {
  set_cut_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out_dir/${stage}_$scene.spef
  write_spef $spef
  read_spef -corner $scene $spef
  log_step "parasitics extracted into $spef and read for $scene"
} else {
  stage_parasitics $stage
}

report_stage_timing $stage $mode $corner [expr {$clock_tree_built ? 0.0 : 0.05}]
if {$clock_tree_built} {
  report_clock_tree $report_dir/clock_tree_${stage}_${mode}_$corner.tsv $corner
  # the partition's port clock is named by the mode
  set port_clock [dict get {otu4 otu4_clk otu2 otu2_clk scan scan_clk} $mode]
  set partition_report [file dirname $out_dir]/osux_port/reports/clock_tree_final_${mode}_$corner.tsv
  report_hierarchy_clock $report_dir/clock_flat_${stage}_${mode}_$corner.tsv $corner $partition_report \
    [list core_clk core_clk otu4_clk_* $port_clock otu2_clk_* $port_clock scan_clk scan_clk]
}
