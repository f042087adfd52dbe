source /opt/signoff/sdc.tcl

# clocks
# In scan mode the top drives both clock pins from scan_clk, so one clock
# covers the core and port trees and no path crosses between clocks.
set scan_period 8000
create_clock -name scan_clk -period $scan_period [get_ports {core_clk port_clk}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls
# scan_mode is held high by the top for the whole of scan, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every data port on scan_clk
set data_inputs [get_ports {scan_in* scan_en rx_* tx_ready ig_ready eg_valid eg_sof eg_idle eg_tpn* eg_data* cfg_*}]
set data_outputs [get_ports {scan_out* tx_data* tx_valid tx_sof ig_valid ig_sof ig_abort ig_tpn* ig_data* eg_credit st_* ev_*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3200 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3200 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# resets
set reset_inputs [get_ports {core_rst_n line_rst_n}]
# the resets stay asynchronous inputs in scan mode and keep a bound of one scan period
set_max_delay -ignore_clock_latency $scan_period -from $reset_inputs
# the reset synchronizers need no hold check against an asynchronous assertion
set_false_path -hold -from $reset_inputs
