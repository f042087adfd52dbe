# die
set aspect_ratio 1.5
set final_utilization 0.68
set channel 10.8
set max_channel 12.0
set core_margin 1.08
set width_step 0.432
set height_step 2.16

# keep-out of the line synthesizer, as fractions of the die
set keepout_width [expr {1.0 / 6}]
set keepout_height [expr {1.0 / 5}]

# buffer banks: pairs of columns face a decode channel, and pairs abut back to back
set bank_count 4
set bank_groups 4
set bank_columns 4
set decode_channel 9.72
set bank_lift 4.32
set link_gap 10.8

# conn_table, calendar and queue_state in at most two rows along the north edge
set table_rows 2
set table_channel 6.48
set table_row_gap 4.32
set crossbar_band 25.92

# margin kept for port_in and port_out between a partition and the banks
set side_logic 10.8

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_top_layer M9
set thick_layer_rc {M8 8.4e-3 M9 8.9e-3}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.16

# clock multiplexers beside the rate-clock pins, west of the keep-out
set clock_pin_span 43.2
set clock_mux_pattern {^u_clkmux[0-9]+/}

# scan: eight chains shared over the trees in proportion to their flops
set scan_chains {0 * 1 * 2 * 3 * 4 * 5 * 6 * 7 *}
set scan_plain_pattern {^u_clkmux[0-9]+/|rst_sync|reset_sync}
set sync_first_pattern {sync[a-z_0-9]*/(.*/)?(stage1|sync1|s1|meta)}
set scan_band 10.8

# placement
set place_density 0.70
set timing_mode otu4

# macro classes by master and instance name; the digits after the key give bank, row group and column slice
set bank_master fakeregfile_128x64
set table_master fakeram7_256x32
set table_kinds {conn_table queue_state calendar}
set link_kind slot_link
set partition_master osux_port

proc macro_lefs {} {
  set kit $::platform_dir/lef
  return [list $kit/fakeregfile_128x64.lef $kit/fakeram7_256x32.lef [partition_view lef]]
}

proc macro_libs {} {
  set kit $::platform_dir/lib/NLDM
  return [list $kit/fakeregfile_128x64.lib $kit/fakeram7_256x32.lib [partition_view lib]]
}

proc partition_view {kind} {
  set folder [setting PNR_PARTITION_VIEWS build/pnr/osux_port/views]
  return [dict get [list lef $folder/osux_port.lef lib $folder/osux_port_placed_ss.lib] $kind]
}
