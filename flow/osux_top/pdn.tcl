source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] open_sides.tcl]

load_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, a mesh from M5 to M9, and M8 and M9 carry nothing but power
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs have their supply on M4. A macro 8.36 um wide can fall between the core's M5 straps, so each
# gets straps of its own, joined to the core's M6 straps above.
#
# The grid's halo also cuts the core grid: with the halo on every side, the rails of a row ended
# 2.16 um from the macro, and where a core M5 strap fell inside that band it was removed, so the rail
# end beside the macro was fed from one side only, up to a strap pitch away (the static drop's worst
# places, *Static IR drop at the top: clock gates and a grid sized for the current*). On a macro's open side (sram_open_side) the floorplan lets the rows
# reach to sram_open_halo from the macro, and this grid keeps the core grid up to the same line, so a
# core strap in that band now crosses the rails. The pin side keeps the full halo, so that the via
# stacks leave the pins' M4 access free. Both only with edge_fixes (settings.tcl).
if {!$edge_fixes} {
  define_pdn_grid -name sram -macro -cells [sram_masters] -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.072 -pitch 2.88 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
} else {
  set sram_groups [dict create east {} west {} closed {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [sram_masters] [[$inst getMaster] getName]] < 0} { continue }
    set group [sram_open_side $inst $macro_halo]
    # define_pdn_grid -instances takes glob patterns, and the names hold escaped brackets
    dict lappend sram_groups $group [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
  }
  set sram_halos [dict create \
    east [list $macro_halo $macro_halo $sram_open_halo $macro_halo] \
    west [list $sram_open_halo $macro_halo $macro_halo $macro_halo] \
    closed [lrepeat 4 $macro_halo]]
  foreach group {east west closed} {
    set names [dict get $sram_groups $group]
    log_step "SRAM grid with the core grid kept on the $group side: [llength $names] macros"
    if {$names eq {}} { continue }
    define_pdn_grid -name sram_$group -macro -instances $names -voltage_domains CORE \
      -halo [dict get $sram_halos $group]
    add_pdn_stripe -grid sram_$group -layer M5 -width 0.408 -spacing 0.072 -pitch 2.88 -offset 0.6
    add_pdn_connect -grid sram_$group -layers {M4 M5}
    add_pdn_connect -grid sram_$group -layers {M5 M6}
  }
}

# partitions bring their supply up to M6 pins, joined from the M7 straps
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -halo [lrepeat 4 0]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
