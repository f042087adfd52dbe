# The tree's buffers stand about 120 um apart on a port clock net, and on the
# slow edges there each falls 4 to 6 ps later than it rises, which shortens the
# low phase at the partition. An even chain of equal inverters at equal spacing
# takes both edges through the same transitions, so they are used instead.

proc repeater_buffer {inst} {
  return [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]
}

# the buffers that drive a pin, nearest first, back to the first cell that is not a buffer
proc buffers_before {iterm} {
  set found {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![repeater_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
      error "[$net getName] on the port clock has more than one load"
    }
    lappend found $inst
    set iterm [$inst findITerm A]
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point at the given distance along a path of points, each leg taken along x and then along y
proc point_along {points distance} {
  set left $distance
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set leg [expr {abs($next_x - $x)}]
    if {$left <= $leg} {
      return [list [expr {$x + ($next_x > $x ? $left : -$left)}] $y]
    }
    set left [expr {$left - $leg}]
    set x $next_x
    set leg [expr {abs($next_y - $y)}]
    if {$left <= $leg} {
      return [list $x [expr {$y + ($next_y > $y ? $left : -$left)}]]
    }
    set left [expr {$left - $leg}]
    set y $next_y
  }
  return [list $x $y]
}

proc path_length {points} {
  set length 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

proc chain_port_clock {partition master spacing} {
  set block [ord::get_db_block]
  set pin [$partition findITerm port_clk]
  if {$pin eq "NULL"} {
    error "[$partition getName] has no port_clk pin"
  }
  set buffers [buffers_before $pin]
  if {![llength $buffers]} {
    return 0
  }
  set nearest_mux [lindex $buffers end]
  set source_net [[$nearest_mux findITerm A] getNet]
  set sink_net [$pin getNet]
  set source ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    error "no driver of [$source_net getName]"
  }

  # the path that the tree took, from the multiplexer through its buffers to the pin
  set points [list [inst_center $source]]
  foreach buffer [lreverse $buffers] {
    lappend points [inst_center $buffer]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "port_clk of [$partition getName] has no shape"
  }
  lappend points [list $pin_x $pin_y]
  set length [path_length $points]
  set per_um [$block getDbUnitsPerMicron]
  set pairs [expr {max(1, int(ceil($length / 2.0 / ($spacing * $per_um))))}]
  set stages [expr {2 * $pairs}]

  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne $sink_net} {
      odb::dbNet_destroy $output
    }
  }

  # equal legs from the multiplexer to the first inverter, between inverters and to the pin
  set name [$partition getName]
  set input $source_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inverter [odb::dbInst_create $block $master port_clk_rep_${name}_$stage]
    lassign [point_along $points [expr {$length * $stage / double($stages + 1)}]] x y
    $inverter setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $input
    if {$stage == $stages} {
      set output $sink_net
    } else {
      set output [odb::dbNet_create $block port_clk_rep_${name}_${stage}_net]
      $output setSigType CLOCK
    }
    [$inverter findITerm Y] connect $output
    # repair would size the inverters apart, which undoes the balance
    $inverter setDoNotTouch 1
    set input $output
  }
  return [list [llength $buffers] $stages [expr {$length / double($per_um)}]]
}

# partition_master: master of the partitions; inverter: master of every repeater; spacing_um: the
# longest leg between repeaters
proc chain_port_clock_repeaters {partition_master inverter spacing_um} {
  set master [[ord::get_db] findMaster $inverter]
  if {$master eq "NULL"} {
    error "no inverter $inverter"
  }
  set removed 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set result [chain_port_clock $inst $master $spacing_um]
    if {$result eq 0} {
      error "no buffer found before port_clk of [$inst getName]"
    }
    lassign $result buffers stages length
    incr removed $buffers
    incr added $stages
    log_step [format "%s: %d buffers replaced by %d inverters over %.0f um" [$inst getName] $buffers $stages $length]
  }
  return [list $removed $added]
}
