set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first so that they set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# rules that keep the netlist comparable with the rtl
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the clock gates behind the wrappers stay, also where an enable is constant
set gates [get_cells -quiet */u_icg]
puts "keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_memories > $out_dir/memories.txt

# counts by kind and threshold
set kinds {sequential 0 clock_gate 0 buffer 0 logic 0 macro 0}
set areas {sequential 0 clock_gate 0 buffer 0 logic 0 macro 0}
set flavours {R 0 L 0 SL 0}
set channel [open $out_dir/cells.txt]
while {[gets $channel line] >= 0} {
  if {[string match "*Chip area*" $line]} {
    break
  }
  if {![regexp {^\s+(\d+)\s+([0-9.]+|-)\s+(\S+)$} $line -> count area cell] || $cell in {cells ports}} {
    continue
  }
  if {$area eq "-"} {
    set area 0
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict incr flavours $flavour $count
    if {[regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $cell]} {
      set kind sequential
    } elseif {[regexp {^ICG} $cell]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set kind buffer
    } else {
      set kind logic
    }
  } else {
    set kind macro
  }
  dict incr kinds $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
close $channel

set standard 0
dict for {flavour count} $flavours {
  incr standard $count
}
set summary [open $out_dir/counts.txt w]
puts $summary [format "%-12s %8s %12s" kind cells area_um2]
set total_cells 0
set total_area 0.0
foreach kind {logic buffer sequential clock_gate macro} {
  puts $summary [format "%-12s %8d %12.1f" $kind [dict get $kinds $kind] [dict get $areas $kind]]
  if {$kind ne "macro"} {
    incr total_cells [dict get $kinds $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
}
puts $summary [format "%-12s %8d %12.1f" cells $total_cells $total_area]
foreach flavour {R L SL} {
  set share [expr {$standard ? 100.0 * [dict get $flavours $flavour] / $standard : 0.0}]
  puts $summary [format "vt_%-9s %8d %11.1f%%" $flavour [dict get $flavours $flavour] $share]
}
close $summary

set limit $::env(SYNTH_SLVT_LIMIT)
if {$standard && 100.0 * [dict get $flavours SL] / $standard > $limit} {
  puts stderr "ERROR: SLVT cells exceed $limit% of the standard cells, see $out_dir/counts.txt"
  exit 1
}

write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
