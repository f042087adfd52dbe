# Static IR drop of a level's layout by the flow's own grid analyzer: an estimate to compare power
# grids between sign-off runs, not a check. Cell power is the static timer's, at TT in mode otu4 with
# its default activities, so the figures differ from sign-off's, which runs the bench's workload
# (*Top, second sign-off pass* gives the ratio). With IR_GRID set, the supply wires are taken off and
# that grid script (the body of a pdn stage: global connections, grids, stripes, connects, pdngen) is
# built in their place, over whatever signal wires the layout has, since only the supply nets count.
source [file join [file dirname [info script]] .. .. flow common setup.tcl]

set stage [setting IR_STAGE final]
set grid [setting IR_GRID]
set tag [setting IR_TAG [expr {$grid eq "" ? "layout" : [file rootname [file tail $grid]]}]]
set folder $out_dir/ir_estimate
file mkdir $folder

load_stage $stage tt
set clock_tree_built 1
read_mode_sdc otu4
set_wire_values

if {$grid ne ""} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  pdngen -reset
  source $grid
}

# macro power basis: the Liberty's alone, the Liberty's with the specification's figure added (2 mW a
# 128x64 macro, 1 mW a 256x32), or the specification's figure in place of the Liberty's
set macro_basis [setting IR_MACRO_POWER liberty]
set macro_mw {fakeregfile_128x64 2.0 fakeram7_256x32 1.0}
if {$macro_basis ni {liberty add fixed}} {
  error "IR_MACRO_POWER must be liberty, add or fixed"
}
if {$macro_basis ne "liberty"} {
  set scene [sta::cmd_scene]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} continue
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    if {$macro_basis eq "add"} {
      set watts [expr {$watts + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}

# layers taken as ideal conductors, to find each layer's share of the drop
set tech [ord::get_db_tech]
foreach layer [setting IR_IDEAL_LAYERS] {
  [$tech findLayer $layer] setResistance 1e-3
}

report_power -digits 4 > $folder/$tag.power.rpt
set channel [open $folder/$tag.tsv w]
puts $channel "stage\tgrid\tnet\tdrop_pct"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $folder/${tag}_$net.csv
  # the analyzer's voltages of every instance pin: the drop is the worst distance from the supply's own
  set channel_in [open $folder/${tag}_$net.csv]
  gets $channel_in
  set worst 0.0
  set rows 0
  set supply [expr {$net eq "VDD" ? 0.7 : 0.0}]
  while {[gets $channel_in line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($volts - $supply))}]
    incr rows
  }
  close $channel_in
  if {$rows == 0} {
    error "the analyzer wrote no voltages for $net"
  }
  set pct [format %.2f [expr {100.0 * $worst / 0.7}]]
  puts $channel "$stage\t$tag\t$net\t$pct"
  log_step "ir estimate $tag $net: $pct% of 0.7 V"
}
close $channel
