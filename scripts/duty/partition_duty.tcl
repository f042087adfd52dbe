proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "\[duty\] FAIL: $text"
  exit 1
}

set folder [setting DUTY_PORT_DIR build/snap/osux_port]
set corner [setting DUTY_CORNER tt]
set table [setting DUTY_PARTITION]

set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # [string toupper $corner]] $group]
  }
}
foreach file [concat $libs [list $folder/final.v $folder/final.spef constraints/osux_port_otu4.sdc]] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
if {$table eq ""} {
  fail "DUTY_PARTITION names no table to write"
}

# openroad links against the cells' LEF, sta needs none
if {[info commands read_lef] ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $folder/final.v
link_design osux_port
read_spef $folder/final.spef

# The port clock's shape does not depend on its rate, so the 100G constraints
# serve both clocks and the same figures are written for otu2_clk.
set clock_tree_built 0
read_sdc constraints/osux_port_otu4.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# arrivals are read as properties, which need the timing graph built first
report_worst_slack -max > /dev/null

set clock [get_clocks otu4_clk]
set period [get_property $clock period]
set half [expr {$period / 2.0}]

# lag of the fall behind the rise, beyond half a period, at a pin
proc lag_at {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || abs($rise) > 1e9 || abs($fall) > 1e9} {
    return {}
  }
  return [expr {fmod($fall - $rise + 2 * $::period, $::period) - $::half}]
}

# a port has no arrival property, so the lag is read at the first load of its net
set pin_lag [lag_at [lindex [get_pins -of_objects [get_nets port_clk]] 0]]
if {$pin_lag eq ""} {
  fail "port_clk has no arrival"
}

set lags {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set lag [lag_at $pin]
  if {$lag ne ""} {
    lappend lags [expr {$lag - $pin_lag}]
  }
}
if {![llength $lags]} {
  fail "no register of otu4_clk has both edges"
}
set low [tcl::mathfunc::min {*}$lags]
set high [tcl::mathfunc::max {*}$lags]

set exists [file exists $table]
set channel [open $table a]
if {!$exists} {
  puts $channel [join {corner clock registers lag_min_ps lag_max_ps} \t]
}
foreach name {otu4_clk otu2_clk} {
  puts $channel [join [list $corner $name [llength $lags] [format %.2f $low] [format %.2f $high]] \t]
}
close $channel
puts [format "\[duty\] %s: %d port-clock registers, fall lags the rise by %.2f to %.2f ps more than at port_clk" $corner [llength $lags] $low $high]
exit 0
