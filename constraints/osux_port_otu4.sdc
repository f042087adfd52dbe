source /opt/signoff/sdc.tcl

# clocks
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]

set port_period 1144.8
create_clock -name otu4_clk -period $port_period [get_ports port_clk]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks otu4_clk]

set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls
# the top ties scan_mode and scan_en low outside scan mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# line interface
set line_inputs [get_ports {rx_* tx_ready}]
set line_outputs [get_ports {tx_data* tx_valid tx_sof}]
set outside [at_mean_arrival otu4_clk]
set_input_delay {*}$outside -max [expr {0.4 * $port_period}] $line_inputs
set_input_delay {*}$outside -min 0 $line_inputs
set_output_delay {*}$outside -max [expr {0.4 * $port_period}] $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs

# fabric interface
set fabric_inputs [get_ports {ig_ready eg_valid eg_sof eg_idle eg_tpn* eg_data* cfg_*}]
set fabric_outputs [get_ports {ig_valid ig_sof ig_abort ig_tpn* ig_data* eg_credit st_* ev_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.6 * $core_period}] $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max [expr {0.6 * $core_period}] $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
# scan_in feeds only the chains, which carry no data outside scan mode, so it is bounded as an asynchronous input
set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
# scan_out carries only the chain ends, so it is bounded as an asynchronous output
set_max_delay -ignore_clock_latency $core_period -to $scan_outputs
# the idle chain input needs no hold check
set_false_path -hold -from $scan_inputs
# the idle chain output needs no hold check
set_false_path -hold -to $scan_outputs

# resets
set reset_inputs [get_ports {core_rst_n line_rst_n}]
# both resets assert asynchronously into reset synchronizers of both clocks, bounded by the shorter period
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
# the reset synchronizers need no hold check against an asynchronous assertion
set_false_path -hold -from $reset_inputs

# crossings from otu4_clk to core_clk
set core_side [get_pins {
  u_ig_fifo/u_wr_code_sync/stage1_q*/D
  u_ig_fifo/rd_data_q*/D
  u_eg_fifo/u_rd_code_sync/stage1_q*/D
  u_crc_error_sync/u_sync/stage1_q*/D
  u_full_drop_sync/u_sync/stage1_q*/D
  u_underrun_sync/u_sync/stage1_q*/D
}]
# Gray codes into synchronizers and ingress words into the reader's data flop,
# which loads a word only after the synchronized pointer shows it, bounded by
# the shorter period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks otu4_clk] -to $core_side
# these flops sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu4_clk] -to $core_side

# crossings from core_clk to otu4_clk
set port_side [get_pins {
  u_enable_sync/stage1_q*/D
  u_ig_fifo/u_rd_code_sync/stage1_q*/D
  u_eg_fifo/u_wr_code_sync/stage1_q*/D
  u_eg_fifo/rd_data_q*/D
}]
# Gray codes and the port enable into synchronizers, and egress words into the
# reader's data flop, bounded by the shorter period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $port_side
# these flops sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks core_clk] -to $port_side
