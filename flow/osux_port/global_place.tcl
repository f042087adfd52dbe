source [file join [file dirname [info script]] .. common setup.tcl]

load_stage 3_pdn
read_mode_sdc $timing_mode
set_wire_values
restrict_cells

global_placement -skip_io -density $place_density
constrain_pins [load_pin_bands]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
global_placement -timing_driven -routability_driven -density $place_density

save_stage 4_global_place
