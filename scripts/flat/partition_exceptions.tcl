# The top's constraints see the partition as a block, so the crossings inside each partition carry no
# exception there. These procs read the partition's own SDC of the same mode in a child interpreter,
# keep its set_max_delay, set_false_path and set_multicycle_path lines, and apply them to one instance
# with its pins prefixed and its clocks renamed to the top clocks that reach it.

proc partition_sdc_exceptions {sdc} {
  set reader [interp create]
  $reader eval {
    set ::recorded {}
    set ::skipped {}
    proc tokens {kind patterns} {
      return [lmap pattern [concat {*}$patterns] { list $kind $pattern }]
    }
    proc get_pins {args} { return [tokens pin [lindex $args end]] }
    proc get_ports {args} { return [tokens port [lindex $args end]] }
    proc get_clocks {args} { return [tokens clock [lindex $args end]] }
    proc all_inputs {args} { return [list {port *inputs*}] }
    proc all_outputs {args} { return [list {port *outputs*}] }
    proc all_clocks {args} { return [list {clock *}] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {set_max_delay set_false_path set_multicycle_path} {
      proc $command {args} "lappend ::recorded \[list $command \$args\]"
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate
                     set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
                     set_clock_groups set_disable_timing set_max_transition set_max_fanout
                     set_max_capacitance set_input_transition set_clock_latency set_propagated_clock} {
      proc $command {args} "lappend ::skipped $command"
    }
  }
  # the file that the SDC sources sets port budgets, which the flat run takes from the top's SDC
  $reader eval { proc source {args} {} }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    error "partition constraints $sdc do not load: $message"
  }
  set recorded [$reader eval {set ::recorded}]
  set skipped [lsort -unique [$reader eval {set ::skipped}]]
  interp delete $reader
  return [list $recorded $skipped]
}

# one operand list of an exception, in the flat design; empty when it names a partition port
proc flat_operand {tokens instance clock_map} {
  set objects {}
  foreach token $tokens {
    lassign $token kind pattern
    switch -- $kind {
      pin {
        set found [get_pins -quiet $instance/$pattern]
        if {![llength $found]} {
          error "$instance/$pattern matches no pin"
        }
        lappend objects {*}$found
      }
      clock {
        if {![dict exists $clock_map $pattern]} {
          error "no top clock stands for the partition clock $pattern"
        }
        lappend objects {*}[get_clocks [dict get $clock_map $pattern]]
      }
      port {
        return {}
      }
      default {
        lappend objects $token
      }
    }
  }
  return $objects
}

# the command with each operand shortened to its kind and first pattern
proc exception_label {command arguments} {
  set words [list $command]
  set operand 0
  foreach word $arguments {
    if {$operand} {
      set patterns [lmap token $word { lindex $token 1 }]
      set kind [lindex $word 0 0]
      set more [expr {[llength $patterns] > 1 ? " and [expr {[llength $patterns] - 1}] more" : ""}]
      lappend words "$kind [lindex $patterns 0]$more"
      set operand 0
      continue
    }
    lappend words $word
    set operand [expr {$word in {-from -to -through}}]
  }
  return [join $words " "]
}

# returns one line for each exception applied or left to the top's constraints
proc apply_partition_exceptions {sdc instances clock_maps} {
  lassign [partition_sdc_exceptions $sdc] recorded skipped
  set notes {}
  foreach instance $instances clock_map $clock_maps {
    foreach item $recorded {
      lassign $item command arguments
      set flat {}
      set on_port 0
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through -rise_from -rise_to -fall_from -fall_to}} {
          set operand [flat_operand [lindex $arguments [incr index]] $instance $clock_map]
          if {![llength $operand]} {
            set on_port 1
            break
          }
          lappend flat $word $operand
        } else {
          lappend flat $word
        }
      }
      set label [exception_label $command $arguments]
      if {$on_port} {
        lappend notes "$instance left to the top (names a partition port): $label"
        continue
      }
      $command {*}$flat
      lappend notes "$instance applied: $label"
    }
  }
  lappend notes "partition commands not replayed (the top's own constraints or the flat netlist stand for them): [join $skipped {, }]"
  return $notes
}
