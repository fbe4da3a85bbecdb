# The 1.333 GHz grade of the top: the release's clocks and port budgets (constraints/cna_top) at a 750 ps
# core clock. The clocks take their period from clk_period, axi_clk divides it by two, and the port
# budgets stay in ps, because the neighbours do not move closer when the clock is faster.
set clk_period 750
set at_speed 1
set release_constraints [file join [file dirname [info script]] .. cna_top]
source [file join $release_constraints clocks.sdc]
source [file join $release_constraints ports.sdc]

# The grade's routed top was made with the slices' scan outputs held against the falling edge, which
# asks more of hold than the rising edge at which the tester strobes them. The flow keeps that check,
# so that the grade's top is made again as released.
set_output_delay {*}$outside -clock_fall -max $scan_budget [get_ports $slice_chains]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports $slice_chains]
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
