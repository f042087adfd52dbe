proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
}

# the index of a macro is the first number after its kind in the name, else the last number in it
proc kind_number {name kind} {
  set at [string first $kind $name]
  if {$at >= 0} {
    set after [regexp -all -inline {[0-9]+} [string range $name [expr {$at + [string length $kind]}] end]]
    if {[llength $after]} {
      return [lindex $after 0]
    }
  }
  return [lindex [regexp -all -inline {[0-9]+} $name] end]
}

proc first_number {name} {
  return [lindex [regexp -all -inline {[0-9]+} $name] 0]
}

proc instances_matching {master kind} {
  return [lmap inst [instances_of $master] {
    if {[string first $kind [$inst getName]] < 0} continue
    set inst
  }]
}

proc sort_by_number {insts {kind ""}} {
  set keyed [lmap inst $insts { list [kind_number [$inst getName] $kind] $inst }]
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# bank, row group and column slice: the first three numbers after "bank"
proc bank_position {name} {
  set at [string first bank $name]
  set numbers [regexp -all -inline {[0-9]+} [string range $name $at end]]
  if {$at < 0 || [llength $numbers] < 3} {
    error "no bank, row group and column slice in the name $name"
  }
  return [lrange $numbers 0 2]
}

# the smallest x from the given one at which a macro's west-edge pins, 0.012 um into the macro, sit at
# the given offset on a grid of vertical tracks (pitch and offset in um)
proc pin_aligned {x orient width pitch offset} {
  set center [expr {$orient eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
  set steps [expr {ceil(($center - $offset) / $pitch - 1e-6)}]
  return [expr {$x + $steps * $pitch + $offset - $center}]
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc fence_instances {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no instance matches $pattern"
  }
  log_step "$count instances fenced in $name"
}

# tapcell leaves short rows beside macros without a tap, so each such row gets one at its start
proc tap_short_rows {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set covered 1
          break
        }
      }
    }
    if {$covered || [$box dx] < [$master getWidth]} {
      continue
    }
    set tap [odb::dbInst_create $block $master TAP_short_[incr added]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus LOCKED
  }
  log_step "$added taps added in short rows"
}

# tapcell cuts rows at macros only, so rows under a keep-out are cut here
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  set cut 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {($x0 - [$bbox xMin]) / $step}]
    set right_start [expr {[$bbox xMin] + (($x1 - [$bbox xMin] + $step - 1) / $step) * $step}]
    set right [expr {([$bbox xMax] - $right_start) / $step}]
    set y [$bbox yMin]
    set start [$bbox xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right $step
    }
    incr cut
  }
  log_step "$cut rows cut at the keep-out"
}
