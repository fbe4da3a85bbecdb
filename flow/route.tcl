source [file join [file dirname [info script]] setup.tcl]

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
