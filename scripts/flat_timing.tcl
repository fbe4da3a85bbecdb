# flat timing of the top with every slice copy, from the levels' routed netlists and extracted parasitics
# environment: MODE, CORNER (SS or FF), LIBS, TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, REPORT
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cna_top

# the top's parasitics, then each slice copy's under its instance
read_spef $::env(TOP_SPEF)
foreach slice [get_cells u_slice_*] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/cna_top/$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $out "mode $mode corner $corner setup_wns_ps [format %.1f $setup] hold_wns_ps [format %.1f $hold]"
puts $out "setup_tns_ps [format %.1f [sta::total_negative_slack_cmd max]] hold_tns_ps [format %.1f [sta::total_negative_slack_cmd min]]"
close $out

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min

# a missed path fails the run, after the reports are written
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING MISS: $mode $corner setup $setup hold $hold"
  exit 1
}
puts "FLAT TIMING MET: $mode $corner"
