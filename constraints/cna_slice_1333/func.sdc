# functional mode of the 1.333 GHz grade, with the release's clocks and port budgets at 750 ps
set clk_period 750
set at_speed 1
set release_constraints [file join [file dirname [info script]] .. cna_slice]
source [file join $release_constraints clocks.sdc]

# the tester drives scan_en only in shift and capture
set_case_analysis 0 [get_ports scan_en]

# the BIST engine is idle in functional mode, and the bist mode times its paths
set_case_analysis 0 [get_ports bist_run]

source [file join $release_constraints ports.sdc]
