source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

puts "mode $mode"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/timing_$mode.rpt
