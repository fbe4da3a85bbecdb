source [file join [file dirname [info script]] setup.tcl]

set platform_rc $platform_dir/rcx_patterns.rules

check_placement
drt::check_drc -output_file $out_dir/final_drc.rpt

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
write_verilog $out_dir/$stage.v

# routed timing at both corners, and every endpoint whose slack the change lowered
extract_parasitics -for_timing -ext_model_file $platform_rc
set start [dict create]
set in [open $::env(START_SLACKS)]
while {[gets $in line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $in
set out [open $out_dir/eco_lowered.txt w]
puts $out [format "%-60s %10s %10s %10s %10s" endpoint setup_start setup hold_start hold]
set lowered 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  lassign [dict get $start $name] start_setup start_hold
  set setup_drop [expr {[string is double -strict $setup] && [string is double -strict $start_setup] && $setup < $start_setup - 0.1}]
  set hold_drop [expr {[string is double -strict $hold] && [string is double -strict $start_hold] && $hold < $start_hold - 0.1}]
  if {$setup_drop || $hold_drop} {
    puts $out [format "%-60s %10s %10s %10s %10s" $name $start_setup $setup $start_hold $hold]
    incr lowered
  }
}
close $out
puts "endpoints whose slack the change lowered by over 0.1 ps: $lowered"

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $out_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt
