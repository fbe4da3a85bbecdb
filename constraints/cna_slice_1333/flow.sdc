# The 1.333 GHz grade of the slice: the release's clocks and port budgets (constraints/cna_slice), whose
# clock takes its period from clk_period and whose budgets outside the slice stay in ps, at a 750 ps core
# clock.
set clk_period 750
set at_speed 1
set release_constraints [file join [file dirname [info script]] .. cna_slice]
source [file join $release_constraints clocks.sdc]
source [file join $release_constraints ports.sdc]

# Shift through the scan ports runs at the tester's clock, and scan_en gates every chain's ends, so
# their paths take no setup check at the core clock. Hold stays, so that repair still pads shift.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
