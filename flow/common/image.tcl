set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}

# display controls need the GUI, so for a picture of the cells the nets are left out of a copy of the DEF
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  read_def $::env(IMAGE_DEF)
} else {
  set source [open $::env(IMAGE_DEF)]
  set cells_only [file rootname $::env(IMAGE_FILE)].cells.def
  set channel [open $cells_only w]
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line]} {
      set skip 1
    }
    if {!$skip} {
      puts $channel $line
    }
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
      set skip 0
    }
  }
  close $source
  close $channel
  read_def $cells_only
  file delete $cells_only
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
