set clk_period 800
set at_speed 1
source [file join [file dirname [info script]] clocks.sdc]

# the tester drives scan_en only in shift and capture
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
