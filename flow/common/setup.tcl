proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc log_step {text} {
  puts "\[flow\] $text"
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(PNR_DESIGN)
set out_dir $::env(PNR_OUT)
set report_dir $out_dir/reports
file mkdir $out_dir $report_dir

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$design/settings.tcl

set_thread_count [setting PNR_THREADS 6]

# kit views
set vt_tags {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]

proc slow_libs {} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                   SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
      lappend libs [file join $::platform_dir lib NLDM asap7sc7p5t_[string map [list @ $vt] $group]]
    }
  }
  return $libs
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef [macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [slow_libs] [macro_libs]] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_views
  read_db $::out_dir/$stage.odb
  log_step "loaded $stage"
}

proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
  log_step "saved $stage"
}

proc find_netlist {} {
  set given [setting PNR_NETLIST]
  if {$given ne ""} {
    return $given
  }
  set folder [setting PNR_SYNTH_DIR build/synth/$::design]
  foreach name [list $::design.v synth.v netlist.v] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  set found [glob -nocomplain $folder/*.v]
  if {[llength $found] != 1} {
    error "no single netlist in $folder (found: $found)"
  }
  return [lindex $found 0]
}

# constraints
proc mode_sdc {mode} {
  set folder [setting PNR_SDC_DIR constraints]
  set design $::design
  foreach name [list $design.$mode.sdc ${design}_$mode.sdc $design/$mode.sdc $mode/$design.sdc $design.sdc] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no SDC for $design in mode $mode under $folder"
}

proc read_mode_sdc {mode {without_drivers 0}} {
  set ::clock_tree_built 0
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::sdc_mode $mode
  set sdc [mode_sdc $mode]
  set channel [open $sdc]
  set text [read $channel]
  close $channel

  # the timing view must not carry the port driver into every arc
  if {$without_drivers} {
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
    set text [join $kept \n]
    set sdc $::out_dir/[file rootname [file tail $sdc]].nodrive.sdc
    set channel [open $sdc w]
    puts $channel $text
    close $channel
  }
  read_sdc $sdc
  log_step "read $sdc for mode $mode"

  if {![regexp -line {^\s*set_timing_derate\M} $text]} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set rams [get_lib_cells -quiet [sram_masters]]
    if {[llength $rams]} {
      set_timing_derate -cell_delay -early 0.90 $rams
      set_timing_derate -cell_delay -late 1.10 $rams
    }
    log_step "the SDC sets no derate: 5% on cells and nets, 10% on SRAMs added"
  }
  if {![regexp -line {^\s*set_clock_uncertainty\M} $text]} {
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
      set_clock_uncertainty -hold 10 $clock
    }
    log_step "the SDC sets no uncertainty: 3% of each period and 10 ps hold added"
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::thick_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc sram_masters {} {
  return {fakeregfile_128x64 fakeram7_256x32}
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# pin bands are {side patterns low high}, low and high as fractions along the edge
proc constrain_pins {bands} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  foreach {side patterns low high} $bands {
    set edge [dict get {east right west left north top south bottom} $side]
    set length [expr {$side in {east west} ? $height : $width}]
    set from [format %.3f [expr {$low * $length}]]
    set to [format %.3f [expr {$high * $length}]]
    set names [port_names $patterns]
    if {![llength $names]} {
      error "no port matches $patterns"
    }
    set_io_pin_constraint -region $edge:$from-$to -pin_names $names
  }
}

# repair keeps to the flavors that synthesis used and to the cells that the platform allows
proc restrict_cells {} {
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict set used $tag 1
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  foreach tag $::vt_tags {
    if {![dict exists $used $tag]} {
      set_dont_use *_ASAP7_75t_$tag
    }
  }
  log_step "flavors in use: [dict keys $used]"
}

# the bands are kept beside the database, because pins are placed again after the first global placement
proc save_pin_bands {bands} {
  set channel [open $::out_dir/pin_bands.tcl w]
  puts $channel [list set pin_bands $bands]
  close $channel
}

proc load_pin_bands {} {
  source $::out_dir/pin_bands.tcl
  return $pin_bands
}
