# die
set aspect_ratio 1.5
set final_utilization 0.68
set max_channel 12.0
set core_margin 1.08
set width_step 0.432
set height_step 2.16

# rows (0.27 um) and the M4 and M6 tracks (0.048 and 0.064 um) meet every 8.64 um, so partitions stacked
# at that step keep their pins on the tracks of the top
set stack_step 8.64

# keep-out of the line synthesizer, as fractions of the die
set keepout_width [expr {1.0 / 6}]
set keepout_height [expr {1.0 / 5}]

# buffer banks: pairs of columns face a decode channel, and pairs stand back to back
set bank_count 4
set bank_groups 4
set bank_columns 4
set decode_channel 9.72

# Macros of neighbouring pairs stood 8 nm apart, closer than the spacing of their M1 to M3
# obstructions (and of the tables' full M4 obstruction, 72 nm as a wide shape), which left the
# router 124 markers between them. Pair pitches leave at least this much between backs.
set back_gap 0.1

# The SRAM pins are 24 nm squares on M4 at the west edge, 76 nm from the M4 obstruction. The router
# reaches them cleanly along M4 when they lie halfway between two M5 tracks; within 8 nm of a track it
# left thousands of spacing violations there, so every macro is placed with its pins between tracks and
# the pitches of pairs are multiples of the track pitch.
set pin_track 0.048
set pin_track_offset 0.036
set bank_lift 4.32

# Macros block M1 to M4, so only M6 crosses the bank row from west to east, and it was full over
# the whole row. The gaps between row groups let M2 and M4 through as well.
set row_group_gap 8.64
set link_gap 10.8

# conn_table, calendar and queue_state in at most two rows along the north edge
set table_rows 2
set table_channel 6.504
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
# The layout changes of the seventh static-drop attempt (*Static IR drop at the top: clock gates and a grid sized for the current*, sections Sixth grid and
# Seventh attempt): rows and the core grid kept to sram_open_halo from the SRAM sides without pins, the
# rate clocks' tree buffers in the multiplexers' fence, the core clock tree's buffers kept two halos
# from the SRAMs, and the ECO stage's scan-input bound. They are on; PNR_EDGE_FIXES=0 in the
# environment of make (after make clean) rebuilds the layout of Release 1.0 without them. The
# environment is read here directly, since the floorplan check sources this file without the flow's
# setup.
set edge_fixes [expr {[info exists ::env(PNR_EDGE_FIXES)] ? ($::env(PNR_EDGE_FIXES) ? 1 : 0) : 1}]
# rows and the core grid reach this close to an SRAM side without pins (floorplan.tcl, pdn.tcl)
set sram_open_halo 0.54

# clock multiplexers beside the rate-clock pins, west of the keep-out
set clock_pin_span 43.2
set clock_mux_pattern {^u_clkmux[0-9]+/}
# Clock-path cells of each multiplexer, from the rate clocks to the port clock, with the cell each one
# keeps (empty: the netlist's). On the layout of 86531b4 the repair after the tree sized six of the
# eight joins up to OR2x6, whose fall lags its rise by 2 ps more at TT and FF than the OR2x2 that the
# release layout kept, and those low phases fell to 571.7 ps. The cells of the release layout are put
# in before the tree is built and marked dont_touch.
set clock_mux_cells {u_gate_otu4/u_icg {} u_gate_otu2/u_icg {} u_or/u_cell OR2x2_ASAP7_75t_SL u_scan_mux/u_cell AO22x2_ASAP7_75t_SL}

# scan: the pclk flops have a chain of their own, because a lockup latch on a shared chain left a
# core_clk to pclk path into the first pclk flop that the functional modes time
set scan_chains {0 * 1 * 2 * 3 * 4 * 5 * 6 * 7 cell:u_pclk_mux/u_cell}
set scan_plain_pattern {^u_clkmux[0-9]+/|rst_sync|reset_sync}
set sync_first_pattern {sync[a-z_0-9]*/(.*/)?(stage1|sync1|s1|meta)}
set scan_band 10.8

# placement
set place_density 0.60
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

# the memories have one typical view, which serves every corner
proc macro_libs {corner} {
  set kit $::platform_dir/lib/NLDM
  return [list $kit/fakeregfile_128x64.lib $kit/fakeram7_256x32.lib [partition_view lib $corner]]
}

proc partition_view {kind {corner ss}} {
  set folder [setting PNR_PARTITION_VIEWS build/pnr/osux_port/views]
  return [dict get [list lef $folder/osux_port.lef lib $folder/osux_port_$corner.lib] $kind]
}

# clock tree and repair, with SS for setup and FF for hold, in the main mode and in scan shift
set repair_corners {ss ff}
# otu2 differs from otu4 only in the line clocks, but its port budgets count from the otu2 trees:
# left out, the top missed hold by 0.4 ps at FF on one tx output at the end, and by up to 2.9 ps on
# 41 after the tree
set repair_modes {otu4 otu2 scan}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# an SRAM clock pin loads 25 fF, as much as 50 flops, so each SRAM leaf gets a leaf-sized buffer
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
# the wrappers' clock gates take the same place, with the drive of a leaf buffer
set sram_clock_gate ICGx8DC_ASAP7_75t_SL
# links of the rate clocks' delay chains: BUFx8 kept the multiplexers' register arrivals within 21 ps
# of the BUFx24 chains at SS, and 20 sites each side spread them over more rails
set rate_chain_buffer BUFx8_ASAP7_75t_SL
set rate_chain_padding 20
# Most scan inputs at the top meet hold by a few ps, so any margin buys thousands of buffers: 5 ps
# took 6,570 at the global routes and 2 ps took 12,291
set hold_margin 0
set slew_margin 20
# held by case analysis in every mode; the ECO stage repairs their trees with the constants lifted
# (the max_transition of 320 ps that the SDC sets, the buffer put halfway along a net)
set eco_lifted_ports {scan_mode}
set eco_lifted_slew_ps 320
set eco_lifted_buffer BUFx12f_ASAP7_75t_R
# the scan inputs' bound in the modes that bound them by set_max_delay (the core period), and the
# partition's core_clk insertion at SS that its view credits to them (141 to 153 ps in the flat
# clock trees), taken off that bound for the ECO stage's repair
set eco_scan_in_modes {otu4 otu2}
set eco_scan_in_bound_ps {otu4 740.7 otu2 740.7}
set eco_scan_in_credit_ps 160

# routing: pairs of layers and the share of their capacity kept back for detailed routing. A gcell
# holds 8 or 9 tracks of M6, so any share kept back on M6 costs a whole track, and over the bank row,
# where M6 alone crosses the macros, that track was the overflow. M6 and M7 carry the long runs over
# the macros, where no pins or vias below need the room.
set routing_adjustment {M2-M5 0.10 M6-M7 0.0}
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# The grid sized for the bank row's current leaves up to 39 tracks of overflow (all on gcell edges
# that still have free tracks), mostly on M4 and M2 in the channels between the bank row groups, where the core M5 straps' via stacks meet the macro pins'
# approach. Detailed routing may start from them; the nets it leaves with violations are routed again
# in the ECO stage, and the routed layout's router violations decide.
set overflow_allowed 40
