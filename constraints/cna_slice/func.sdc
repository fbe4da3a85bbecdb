set clk_period 800
set at_speed 1
source [file join [file dirname [info script]] clocks.sdc]

# the tester drives scan_en only in shift and capture
set_case_analysis 0 [get_ports scan_en]

# the BIST engine is idle in functional mode, and the bist mode times its paths
set_case_analysis 0 [get_ports bist_run]

source [file join [file dirname [info script]] ports.sdc]
