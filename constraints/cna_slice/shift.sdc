set clk_period 10000
set at_speed 0
source [file join [file dirname [info script]] clocks.sdc]

# the chains shift on every tester clock
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
