# BIST mode of the 1.333 GHz grade, with the release's clocks and port budgets at 750 ps
set clk_period 750
set at_speed 1
set release_constraints [file join [file dirname [info script]] .. cna_top]
source [file join $release_constraints clocks.sdc]

# functional clocking, with the AXI registers on the divided clock
set_case_analysis 0 [get_ports test_mode]

# the tester drives scan_en only in shift and capture
set_case_analysis 0 [get_ports scan_en]

source [file join $release_constraints ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
