set clk_period 800
set at_speed 1
set release_constraints [file join [file dirname [info script]] .. cna_top]
source [file join $release_constraints clocks.sdc]
source [file join $release_constraints ports.sdc]
source [file join $release_constraints crossings.sdc]

# Shift through the scan ports runs at the tester's clock, and scan_en gates every chain's ends, so
# the scan inputs and the top's own chains take no setup check at the core clock. Hold stays, so that
# repair still pads shift.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[7:0]}]
set_false_path -setup -from [get_ports scan_en]

# A slice chain leaves its lockup latch at the falling edge and must reach its port 1 ns later, where the
# tester strobes with 4 ns of the 10 ns period left. At this clock that is the second rising edge after
# the launch less 200 ps.
set_output_delay {*}$outside -max 200 [get_ports {scan_out[71:8]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[71:8]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[71:8]}]

# A slice chain's output reaches the BIST controller's fail registers through the fail-wire select only
# while scan_en is high, at the tester's clock. Hold stays here too. The select's scan input is the only
# load of a slice's scan output, so the paths through it are those through the slice's scan_out pins.
# Named at the slice's pins, the exception also covers, for synthesis, which sees the slice as a box,
# every path from the registers that feed the slice, and synthesis then gates none of their clocks.
set_false_path -setup -through [get_pins {g_feed*.u_feed.g_select*.u_select.u_cell/A1}] -to [all_registers]

# placement and repair time functional clocking, with the AXI registers on the divided clock alone;
# the test-mode clock mux is timed by the shift and capture modes at sign-off
set_case_analysis 0 [get_ports test_mode]
