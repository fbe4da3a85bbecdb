set clk_period 800
set at_speed 1
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Shift through the scan ports runs at the tester's clock, and scan_en gates every chain's ends, so
# their paths take no setup check at the core clock. Hold stays, so that repair still pads shift.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports scan_en]

# A slice chain's output reaches the BIST controller's fail register through the fail-wire select only
# while scan_en is high, at the tester's clock. Hold stays here too.
set_false_path -setup -through [get_pins {u_slice_*/scan_out[*]}]

# placement and repair time functional clocking, with the AXI registers on the divided clock alone;
# the test-mode clock mux is timed by the shift and capture modes at sign-off
set_case_analysis 0 [get_ports test_mode]
