source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# port buffers, where the level asks for them
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports
}

# electrical repair, legal placement, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/place_setup_paths.rpt

# threshold mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
write_verilog $out_dir/$stage.v
