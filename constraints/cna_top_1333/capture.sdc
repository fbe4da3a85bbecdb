# capture mode of the 1.333 GHz grade: the tester's 10 ns clock, as in the release, with the grade's crossings
set clk_period 10000
set at_speed 0
set release_constraints [file join [file dirname [info script]] .. cna_top]
source [file join $release_constraints clocks.sdc]

# test clocking, in which the clock mux feeds the AXI registers from clk
set_case_analysis 1 [get_ports test_mode]

source [file join $release_constraints ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
