proc log_step {text} {
  puts "\[flow\] $text"
}

source flow/common/port_clock_repeaters.tcl
chain_port_clock_repeaters osux_port INVx6_ASAP7_75t_SL 50
