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
# tree of their own. Where a wrapper gates the clock, the gate's clock input is taken off instead, and
# the gate stays with its macro. Each SRAM, or each of its gates, is then given a leaf of its own on
# the register tree.
proc detach_sram_clocks {masters} {
  set detached {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && ![regexp {clk$} [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set gate [clock_driver_gate $net]
      if {$gate eq ""} {
        lappend detached [list $inst [$mterm getName] [$net getName]]
        $iterm disconnect
        continue
      }
      if {[$gate getName] in $seen} continue
      lappend seen [$gate getName]
      set input [$gate findITerm CLK]
      lappend detached [list $gate CLK [[$input getNet] getName]]
      $input disconnect
    }
  }
  log_step "[llength $detached] SRAM clock pins and gates taken off the tree"
  return $detached
}

# the integrated clock gate that drives a net, or none where a port or a tree buffer drives it; any
# other driver would time the macro through cells that the tree builder cannot see
proc clock_driver_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      return [$iterm getInst]
    }
    if {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} [$master getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {[$input getNet] ne "NULL" && [clock_driver_gate [$input getNet]] ne ""} {
        error "SRAM clock gate buffered before the tree, at [[$iterm getInst] getName]"
      }
      return ""
    }
    error "SRAM clock net [$net getName] is driven by [$master getName]"
  }
  return ""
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

# The new leaf hangs from the net that feeds the nearest leaf buffer, so it arrives with the registers.
# A bare macro pin gets a buffer of its own; a wrapper's gate is resized to drive the 25 fF pin as a
# leaf buffer would, and moved to the pin. The ICGx1 of the RTL took 194 ps at that load.
proc attach_sram_clocks {detached buffer_master gate_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set gate_cell [[ord::get_db] findMaster $gate_master]
  set leaves_of {}
  set buffers 0
  set gates 0
  foreach item $detached {
    lassign $item inst pin root_name
    if {![dict exists $leaves_of $root_name]} {
      dict set leaves_of $root_name [leaf_buffers [$block findNet $root_name]]
    }
    set leaves [dict get $leaves_of $root_name]
    if {![llength $leaves]} {
      error "no register leaf below $root_name for [$inst getName]"
    }
    set gated [expr {[$inst getMaster] ne "NULL" && [regexp {^ICG} [[$inst getMaster] getName]]}]
    if {$gated} {
      set load [macro_clock_pin [[$inst findITerm GCLK] getNet]]
      lassign [lrange [$load getAvgXY] end-1 end] x y
    } else {
      lassign [lrange [[$inst findITerm $pin] getAvgXY] end-1 end] x y
    }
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
    if {$gated} {
      $inst swapMaster $gate_cell
      [$inst findITerm CLK] connect $parent
      incr gates
    } else {
      set buffer [odb::dbInst_create $block $master sram_clkbuf_[incr buffers]]
      set net [odb::dbNet_create $block sram_clk_$buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      [$inst findITerm $pin] connect $net
      set inst $buffer
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  log_step "$gates SRAM clock gates and $buffers SRAM clock buffers on leaves of their own, each fed from the net above its nearest leaf"
}

# the macro clock pin that a gate drives
proc macro_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "no macro clock pin on [$net getName]"
}

# The tree builder delays the multiplexers' few registers on each rate clock by a chain of about 20
# buffers, so that they arrive with the partition's registers behind the gate, which sets the port
# budgets. Built of BUFx24 at 1.75 GHz and packed beside the keep-out, 309 such links drew 2.2 mW on
# a few rails. Each link that drives one buffer alone is resized to a buffer of about the same delay
# and kept apart from its neighbours.
proc chain_links {roots} {
  set links {}
  set block [ord::get_db_block]
  foreach root $roots {
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        set sinks {}
        foreach sink [$output getITerms] {
          if {![$sink isOutputSignal]} {
            lappend sinks $sink
          }
        }
        if {[llength $sinks] == 1 && [regexp {^(BUF|CKBUF)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
          lappend links $inst
        }
      }
    }
  }
  return $links
}

proc thin_chains {roots master padding} {
  set links [chain_links $roots]
  set cell [[ord::get_db] findMaster $master]
  foreach inst $links {
    $inst swapMaster $cell
  }
  set_placement_padding -instances [lmap inst $links { get_cells [$inst getName] }] -left $padding -right $padding
  log_step "[llength $links] chain links on [llength $roots] clocks resized to $master, $padding sites apart"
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

# clock-path cells of each rate-clock multiplexer, in the order of clock_mux_cells, the one that
# drives the port clock last: {prefix {inst ...} ...}
proc clock_mux_paths {cells} {
  set block [ord::get_db_block]
  set output [lindex $cells end-1]
  set paths {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_clkmux*/$output $name]} continue
    set prefix [string range $name 0 end-[string length /$output]]
    set path {}
    foreach {suffix master} $cells {
      set cell [$block findInst $prefix/$suffix]
      if {$cell eq "NULL"} {
        error "no $prefix/$suffix"
      }
      lappend path $cell
    }
    dict set paths $prefix $path
  }
  if {![dict size $paths]} {
    error "no rate-clock multiplexer with $output"
  }
  return $paths
}

proc keep_clock_mux_cells {cells} {
  set kept 0
  dict for {prefix path} [clock_mux_paths $cells] {
    foreach inst $path {suffix master} $cells {
      if {$master ne "" && [[$inst getMaster] getName] ne $master} {
        replace_cell [get_full_name [get_cells $prefix/$suffix]] $master
      }
      set_dont_touch [get_cells $prefix/$suffix]
      incr kept
    }
  }
  log_step "$kept clock-path cells of the rate-clock multiplexers kept as set"
}

# The cells of one multiplexer lay up to 20 um apart, and behind a long wire the weak ICGx1 lagged
# its fall by up to 1 ps less than where the cells stood together. Each path is gathered at its
# output cell before legalization.
proc gather_clock_mux_cells {cells} {
  dict for {prefix path} [clock_mux_paths $cells] {
    set location [[lindex $path end] getLocation]
    foreach inst [lrange $path 0 end-1] {
      $inst setLocation {*}$location
    }
  }
  log_step "clock-path cells of [dict size [clock_mux_paths $cells]] multiplexers gathered at their outputs"
}

# The fence keeps the tree builder's first buffer on each port clock outside it, 10 to 35 um from
# the multiplexer, and the longer that wire the earlier the multiplexer's output falls (1.5 ps at SS
# over 34 um). Each such buffer joins the fence beside its multiplexer's output cell.
proc hold_port_clock_roots {cells group_name} {
  set group [[ord::get_db_block] findGroup $group_name]
  if {$group eq "NULL"} {
    error "no group $group_name"
  }
  set moved 0
  dict for {prefix path} [clock_mux_paths $cells] {
    set output [lindex $path end]
    set net [[$output findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      $inst setLocation {*}[$output getLocation]
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      incr moved
    }
  }
  log_step "$moved first buffers of the port clocks held beside their multiplexers"
}

# The tree builder put the gates of three multiplexers behind the first buffer of their rate clock,
# whose sharp edge turned the fall lag at the gate from -2.1 to +0.9 ps at SS and left their low
# phases at 569.5 to 570.2 ps. Every gate's clock input is put back on its rate-clock port's net.
proc keep_gates_on_port_nets {cells} {
  set moved 0
  dict for {prefix path} [clock_mux_paths $cells] {
    foreach inst $path {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} continue
      set net [$clock getNet]
      set root [port_net_above $net]
      if {$root ne $net} {
        # a dont_touch instance keeps its connections, so the mark is lifted for the move
        $inst setDoNotTouch 0
        $clock disconnect
        $clock connect $root
        $inst setDoNotTouch 1
        incr moved
      }
    }
  }
  log_step "$moved multiplexer gates put back on their rate-clock port nets"
}

# the net of the port that drives a net through buffers alone
proc port_net_above {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      error "[$net getName] is not driven from a port through buffers"
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
