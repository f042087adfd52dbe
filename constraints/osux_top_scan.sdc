source /opt/signoff/sdc.tcl

# clocks
# The clock roots and every port clock select scan_clk, so all scan flops are
# on one clock. The rate clocks keep running the multiplexers' synchronizers.
set scan_period 8000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]

set otu4_period 1144.8
set otu2_period 11953
for {set n 0} {$n < 8} {incr n} {
  create_clock -name otu4_clk_$n -period $otu4_period [get_ports otu4_clk_$n]
  create_clock -name otu2_clk_$n -period $otu2_period [get_ports otu2_clk_$n]
}
set_clock_uncertainty -setup [expr {0.03 * $otu4_period}] [get_clocks otu4_clk_*]
set_clock_uncertainty -setup [expr {0.03 * $otu2_period}] [get_clocks otu2_clk_*]

set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only
set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# scan controls
# scan_mode is held high for the whole of scan, which selects scan_clk at every root and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# the core and apb clocks are stopped low while scan_clk runs the chains
set_case_analysis 0 [get_ports {core_clk pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every data port on scan_clk
set data_inputs [get_ports {scan_in* scan_en rx* tx*_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pprot* apb_pstrb* apb_pwdata*}]
set data_outputs [get_ports {scan_out* tx*_data* tx*_valid tx*_sof apb_prdata* apb_pready apb_pslverr}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3200 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3200 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# resets
set resets [get_ports {core_rst_n presetn line_rst_n_*}]
# the resets stay asynchronous inputs in scan mode and keep a bound of one scan period
set_max_delay -ignore_clock_latency $scan_period -from $resets
# the reset synchronizers need no hold check against an asynchronous assertion
set_false_path -hold -from $resets

# crossings into the port clock multiplexers
set otu4_side [get_pins u_clkmux*/u_otu4_sync/stage1*/D]
set otu2_side [get_pins u_clkmux*/u_otu2_sync/stage1*/D]
# the rate select, now on scan_clk, into the 100G enable synchronizers, bounded by the 100G period
set_max_delay -ignore_clock_latency $otu4_period -from [get_clocks scan_clk] -to $otu4_side
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks scan_clk] -to $otu4_side
# the rate select into the 10G enable synchronizers, bounded by the scan period
set_max_delay -ignore_clock_latency $scan_period -from [get_clocks scan_clk] -to $otu2_side
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks scan_clk] -to $otu2_side
# the 10G stop status into the 100G enable synchronizer, bounded by the 100G period
set_max_delay -ignore_clock_latency $otu4_period -from [get_clocks otu2_clk_*] -to $otu4_side
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu2_clk_*] -to $otu4_side
# the 100G stop status into the 10G enable synchronizer, bounded by the 100G period
set_max_delay -ignore_clock_latency $otu4_period -from [get_clocks otu4_clk_*] -to $otu2_side
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu4_clk_*] -to $otu2_side

# test enables of the rate-clock gates
set otu4_gates [get_pins u_clkmux*/u_gate_otu4/u_icg/SE]
set otu2_gates [get_pins u_clkmux*/u_gate_otu2/u_icg/SE]
# The scan multiplexers deselect these gates, so scan_en reaches them as an asynchronous input. It is
# bounded by the scan period, as at the 10G gates, because its own input delay is 3200 ps and a bound of
# one 100G period could never be met.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports scan_en] -to $otu4_gates
# no hold check on an asynchronous input to a deselected gate
set_false_path -hold -from [get_ports scan_en] -to $otu4_gates
# the same for the 10G gates, bounded by the scan period
set_max_delay -ignore_clock_latency $scan_period -from [get_ports scan_en] -to $otu2_gates
# no hold check on an asynchronous input to a deselected gate
set_false_path -hold -from [get_ports scan_en] -to $otu2_gates

# crossings from the 10G clocks to scan_clk
set status_side [get_pins u_otu2_running_sync/stage1_q*/D]
# the 10G enable into the status synchronizer, bounded by the scan period
set_max_delay -ignore_clock_latency $scan_period -from [get_clocks otu2_clk_*] -to $status_side
# the status synchronizer samples an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu2_clk_*] -to $status_side
