# the arrival of a register clock pin, midway between its early and late arrival, on its active edge
proc pin_arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    return {}
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

proc is_macro_pin {pin} {
  set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# {sinks mean_min mean_max skew early_min late_max} of one clock's registers, macros left out; a
# falling-edge register counts from the clock's falling edge, which every clock here has at half
# its period
proc register_arrivals {clock} {
  set means {}
  set early_min 1e9
  set late_max -1e9
  set fall_edge [expr {[get_property $clock period] / 2.0}]
  foreach {edge kind} {rise -rise_clock fall -fall_clock} {
    set offset [expr {$edge eq "fall" ? $fall_edge : 0.0}]
    foreach pin [all_registers $kind $clock -edge_triggered -clock_pins] {
      if {[is_macro_pin $pin]} continue
      set arrival [pin_arrival $pin $edge]
      if {![llength $arrival]} continue
      lassign [lmap value $arrival { expr {$value - $offset} }] mean early late
      lappend means $mean
      set early_min [expr {min($early_min, $early)}]
      set late_max [expr {max($late_max, $late)}]
    }
  }
  if {![llength $means]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  return [list [llength $means] $low $high [expr {$high - $low}] $early_min $late_max]
}

proc report_clock_tree {file corner} {
  set channel [open $file w]
  puts $channel "level\tcorner\tclock\tsinks\tinsertion_min_ps\tinsertion_max_ps\tskew_ps\tearly_min_ps\tlate_max_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set figures [register_arrivals $clock]
    if {![llength $figures]} {
      puts $channel [join [list $::design $corner $name 0 - - - - -] \t]
      continue
    }
    lassign $figures sinks low high skew early late
    puts $channel [join [list $::design $corner $name $sinks {*}[lmap value [list $low $high $skew $early $late] { format %.1f $value }]] \t]
    log_step [format "%s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $corner $name $sinks $low $high $skew]
  }
  close $channel
}

# SRAM clock pins are taken off before the tree is built, which would otherwise put them on a macro
# tree of their own, and each SRAM is then given a leaf of its own on the register tree
proc detach_sram_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set pins {}
    set root ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && ![regexp {clk$} [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {$root ne "" && [$net getName] ne $root} {
        error "[$inst getName] has clock pins on two nets"
      }
      set root [$net getName]
      lappend pins [$mterm getName]
      $iterm disconnect
    }
    if {[llength $pins]} {
      lappend detached [list $inst $pins $root]
    }
  }
  log_step "[llength $detached] SRAMs taken off the tree"
  return $detached
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# the buffers below a root, through buffers alone, whose outputs drive register clock pins
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# the new leaf hangs from the net that feeds the nearest leaf buffer, so it arrives with the registers
proc attach_sram_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves_of {}
  set count 0
  foreach item $detached {
    lassign $item inst pins root_name
    if {![dict exists $leaves_of $root_name]} {
      dict set leaves_of $root_name [leaf_buffers [$block findNet $root_name]]
    }
    set leaves [dict get $leaves_of $root_name]
    if {![llength $leaves]} {
      error "no register leaf below $root_name for [$inst getName]"
    }
    lassign [lrange [[$inst findITerm [lindex $pins 0]] getAvgXY] end-1 end] x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_[incr count]]
    set net [odb::dbNet_create $block sram_clk_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  log_step "$count SRAMs on leaves of their own, each fed from the net above its nearest leaf"
}

# the latency of a top clock across both levels: the partition pin's arrival plus the partition's own
# insertion, read from the partition's report of the same mode and corner
proc partition_insertion {report clock} {
  if {![file exists $report]} {
    error "no partition clock report $report"
  }
  set channel [open $report]
  gets $channel
  set found {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 2] eq $clock} {
      set found [lrange $fields 4 5]
    }
  }
  close $channel
  return $found
}

proc report_hierarchy_clock {file corner partition_reports clock_map} {
  set channel [open $file w]
  puts $channel "level\tcorner\tclock\tregisters_min_ps\tregisters_max_ps\tsrams_min_ps\tsrams_max_ps\tpartition_pins_min_ps\tpartition_pins_max_ps\tflat_min_ps\tflat_max_ps\tflat_skew_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set inner ""
    foreach {pattern partition_clock} $clock_map {
      if {[string match $pattern $name]} {
        set inner $partition_clock
        break
      }
    }
    set groups {registers {} srams {} partitions {} flat {}}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {$name ni [lmap other [get_property $pin clocks] { get_name $other }]} continue
      set arrival [pin_arrival $pin rise]
      if {![llength $arrival]} continue
      set mean [lindex $arrival 0]
      set master [get_property [get_property $pin instance] ref_name]
      if {$master eq $::partition_master} {
        set inner_range [expr {$inner eq "" ? {} : [partition_insertion $partition_reports $inner]}]
        if {![llength $inner_range]} continue
        lassign $inner_range low high
        dict lappend groups partitions $mean
        dict lappend groups flat [expr {$mean + $low}] [expr {$mean + $high}]
      } elseif {[is_macro_pin $pin]} {
        dict lappend groups srams $mean
        dict lappend groups flat $mean
      } else {
        dict lappend groups registers $mean
        dict lappend groups flat $mean
      }
    }
    set row [list $::design $corner $name]
    foreach group {registers srams partitions flat} {
      set values [dict get $groups $group]
      if {[llength $values]} {
        lappend row [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
      } else {
        lappend row - -
      }
    }
    set flat [dict get $groups flat]
    lappend row [expr {[llength $flat] ? [format %.1f [expr {[tcl::mathfunc::max {*}$flat] - [tcl::mathfunc::min {*}$flat]}]] : "-"}]
    puts $channel [join $row \t]
  }
  close $channel
}
