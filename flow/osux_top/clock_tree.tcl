source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/clock.tcl

# The rate clocks' pins, their multiplexers and the tree builder's buffers between them lie in the
# multiplexers' fence, which other cells may not enter. The legalizer then put buffers of these
# trees that the tree builder had placed inside the fence outside it, up to 100 um away beside the
# keep-out, and the long wires put 180 ps more into one rate clock's chain (a line input of port 7
# missed setup by 34 ps on a trial layout). The trees' buffers therefore join the fence.
# A row that ends at a macro's halo is fed from one side only, and the large buffers of the core
# clock tree draw their current every cycle: on trial layouts the static drop's worst points were
# such buffers within 3 um of an SRAM (*Static IR drop at the top: clock gates and a grid sized for the current*, section Sixth grid). Each such buffer within
# margin of an SRAM is moved out to margin from it, across the nearer edge, before legalization.
proc keep_clock_buffers_off_macro_edges {masters margin} {
  set block [ord::get_db_block]
  set m [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [sram_masters] [[$inst getMaster] getName]] < 0} { continue }
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] - $m}] [expr {[$b yMin] - $m}] [expr {[$b xMax] + $m}] [expr {[$b yMax] + $m}]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set b [$inst getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} { continue }
      # the nearest way out of the widened box
      set ways [list [list [expr {$cx - $x0}] [expr {$x0 - $cx}] 0] [list [expr {$x1 - $cx}] [expr {$x1 - $cx}] 0] \
        [list [expr {$cy - $y0}] 0 [expr {$y0 - $cy}]] [list [expr {$y1 - $cy}] 0 [expr {$y1 - $cy}]]]
      lassign [lindex [lsort -integer -index 0 $ways] 0] distance dx dy
      $inst setLocation [expr {[$b xMin] + $dx}] [expr {[$b yMin] + $dy}]
      incr moved
      break
    }
  }
  log_step "$moved clock buffers moved to $margin um from the SRAMs"
}

proc fence_rate_trees {roots group_name} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "no group $group_name"
  }
  set added 0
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
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr added
        }
      }
    }
  }
  log_step "$added buffers of [llength $roots] rate clock trees added to the fence $group_name"
}

load_stage 6_detail_place $repair_corners
read_scenes $repair_modes
set_wire_values
restrict_cells
estimate_parasitics -placement

keep_clock_mux_cells $clock_mux_cells
gather_clock_mux_cells $clock_mux_cells

set sram_clocks [detach_sram_clocks [sram_masters]]
# options of the tree builder that bound skew come from the make include
clock_tree_synthesis -buf_list $clock_buffers {*}[setting PNR_CTS_ARGS]
keep_gates_on_port_nets $clock_mux_cells
order_scan_chains_by_leaf $report_dir/scan_order.tsv
attach_sram_clocks $sram_clocks $sram_clock_buffer $sram_clock_gate
thin_chains [port_names {otu4_clk_* otu2_clk_*}] $rate_chain_buffer $rate_chain_padding
if {$edge_fixes} {
  fence_rate_trees [port_names {otu4_clk_* otu2_clk_*}] clock_muxes
  keep_clock_buffers_off_macro_edges [concat $clock_buffers $sram_clock_buffer] [expr {2 * $macro_halo}]
}
hold_port_clock_roots $clock_mux_cells clock_muxes
detailed_placement

# port budgets count from the mean register arrival once the tree stands
set clock_tree_built 1
read_scenes $repair_modes
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_design_area

record_stage 7_clock_tree
save_stage 7_clock_tree
