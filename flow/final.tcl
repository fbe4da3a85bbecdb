source [file join [file dirname [info script]] setup.tcl]

# fill every row gap, then check
unset_dont_use $fill_cells
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $out_dir/final_drc.rpt
check_antennas

# the database and its DEF come before extraction, which drops the router's patches
write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
write_verilog $out_dir/$stage.v

# routed timing at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $out_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt
report_wire_length -net * -summary
