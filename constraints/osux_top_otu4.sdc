source /opt/signoff/sdc.tcl

# clocks
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]

set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks pclk]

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
# scan_mode, scan_en and scan_clk are held low on the chip outside scan mode
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# port clock multiplexers
# Every port runs at 100G in this mode. The 10G gate is stopped with its output
# low, and the 100G gate's enable is left free so that its clock propagates.
set_case_analysis 0 [get_pins u_clkmux*/u_gate_otu2/u_icg/GCLK]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# line interfaces, each on its own port clock
for {set n 0} {$n < 8} {incr n} {
  set line_inputs [get_ports "rx${n}_* tx${n}_ready"]
  set line_outputs [get_ports "tx${n}_data* tx${n}_valid tx${n}_sof"]
  set outside [at_mean_arrival otu4_clk_$n]
  set_input_delay {*}$outside -max [expr {0.4 * $otu4_period}] $line_inputs
  set_input_delay {*}$outside -min 0 $line_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $otu4_period}] $line_outputs
  set_output_delay {*}$outside -min 0 $line_outputs
}

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pprot* apb_pstrb* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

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
set core_resets [get_ports {core_rst_n line_rst_n_*}]
# the core and line resets assert asynchronously into synchronizers of every clock, bounded by the core period
set_max_delay -ignore_clock_latency $core_period -from $core_resets
# the reset synchronizers need no hold check against an asynchronous assertion
set_false_path -hold -from $core_resets
# presetn reaches only the pclk reset synchronizer and is bounded by its period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# the reset synchronizer needs no hold check against an asynchronous assertion
set_false_path -hold -from [get_ports presetn]

# crossings from pclk to core_clk
set core_side [get_pins {
  u_apb_regs/u_bridge/u_req_sync/stage1_q*/D
  u_apb_regs/u_bridge/acc_write*/D
  u_apb_regs/u_bridge/acc_addr*/D
  u_apb_regs/u_bridge/acc_wdata*/D
  u_apb_regs/u_bridge/acc_strb*/D
}]
# the request into its synchronizer and the held access, which loads once the synchronized request is seen
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to $core_side
# these flops sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks pclk] -to $core_side

# crossings from core_clk to pclk
set apb_side [get_pins {
  u_apb_regs/u_bridge/u_ack_sync/stage1_q*/D
  u_apb_regs/u_bridge/prdata*/D
  u_apb_regs/u_bridge/pslverr*/D
}]
# the acknowledge into its synchronizer and the held response, which loads once the synchronized acknowledge is seen
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $apb_side
# these flops sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks core_clk] -to $apb_side

# crossings into the port clock multiplexers
set otu4_side [get_pins u_clkmux*/u_otu4_sync/stage1*/D]
set otu2_side [get_pins u_clkmux*/u_otu2_sync/stage1*/D]
# the rate select into the enable synchronizers of both rate clocks
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [concat $otu4_side $otu2_side]
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks core_clk] -to [concat $otu4_side $otu2_side]
# the 10G stop status into the 100G enable synchronizer, bounded by the 100G period
set_max_delay -ignore_clock_latency $otu4_period -from [get_clocks otu2_clk_*] -to $otu4_side
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu2_clk_*] -to $otu4_side
# the 100G stop status into the 10G enable synchronizer, bounded by the 100G period
set_max_delay -ignore_clock_latency $otu4_period -from [get_clocks otu4_clk_*] -to $otu2_side
# the enable synchronizers sample an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu4_clk_*] -to $otu2_side

# crossings from the 10G clocks to core_clk
set status_side [get_pins u_otu2_running_sync/stage1_q*/D]
# the 10G enable into the status synchronizer read by PORT_STATUS
set_max_delay -ignore_clock_latency $core_period -from [get_clocks otu2_clk_*] -to $status_side
# the status synchronizer samples an asynchronous source, so hold across the clocks is not checked
set_false_path -hold -from [get_clocks otu2_clk_*] -to $status_side
