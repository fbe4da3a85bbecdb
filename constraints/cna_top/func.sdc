set clk_period 800
set at_speed 1
source [file join [file dirname [info script]] clocks.sdc]

# functional clocking, with the AXI registers on the divided clock
set_case_analysis 0 [get_ports test_mode]

# the tester drives scan_en only in shift and capture
set_case_analysis 0 [get_ports scan_en]

# no BIST run in functional mode, and the bist mode times its paths
set_case_analysis 1 [get_pins u_bist_ctrl.bist_run_q*/QN]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
