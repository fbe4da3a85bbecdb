set clk_period 10000
set at_speed 0
source [file join [file dirname [info script]] clocks.sdc]

# test clocking, in which the clock mux feeds the AXI registers from clk
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
