# area
set scan_growth 1.12
set repair_growth 1.16
set final_utilization 0.68
set aspect_ratio 2.0
set core_margin 1.08
set width_step 0.432
set height_step 2.16

# layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set supply_top_layer M6
set thick_layer_rc {}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: the line on the west edge, the fabric on the east, as fractions of the height
set pin_bands {
  east {scan_* cfg_* st_* ev_* core_rst_n} 0.88 1.00
  east {ig_*} 0.52 0.88
  east {core_clk} 0.48 0.52
  east {eg_*} 0.04 0.48
  west {rx_*} 0.52 0.96
  west {port_clk line_rst_n} 0.48 0.52
  west {tx_*} 0.04 0.48
}

# scan
set scan_chains {
  0 port_clk
  1 port_clk
  2 core_clk
  3 core_clk
}
set scan_plain_pattern {rst_sync|reset_sync}
set sync_first_pattern {sync[a-z_0-9]*/(.*/)?(stage1|sync1|s1|meta)}
set scan_band 5.4

# placement
set place_density 0.70
set timing_mode otu4

proc macro_lefs {} { return {} }
proc macro_libs {corner} { return {} }

# clock tree and repair, with SS for setup and FF for hold, in the main mode and in scan shift
set repair_corners {ss ff}
set repair_modes {otu4 scan}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# flat timing reads hold inside a partition 4 to 6 ps worse than alone; 10 ps doubled the hold buffers
set hold_margin 5

# sign-off extraction put 12 pins 13% over a slew limit that the global routes had met
set slew_margin 20

# routing: pairs of layers and the share of their capacity kept back for detailed routing
set routing_adjustment {M2-M6 0.25}
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set overflow_allowed 0
