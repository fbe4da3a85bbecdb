source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# a route with overflow stops here
global_route -congestion_report_file $out_dir/grt_congestion.rpt -guide_file $out_dir/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion.rpt

# antenna rules, where the technology has any
repair_antennas
check_antennas

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $out_dir/grt_hold_paths.rpt

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
