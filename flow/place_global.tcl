source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
