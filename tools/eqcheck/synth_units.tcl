# units keep their borders and the ports of the rtl, each built where it stands
set_keep_hierarchy -in_place $::env(EQ_UNITS)

source [file join [file dirname [info script]] .. synth.tcl]

write_netlist -flat -paths $out_dir/${top}_flat.v
