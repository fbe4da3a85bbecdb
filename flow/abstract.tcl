source [file join [file dirname [info script]] setup.tcl]

set views_dir $out_dir/abstract
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
write_timing_model -library_name ${design}_$::env(CORNER) $views_dir/${design}_$::env(CORNER).lib
