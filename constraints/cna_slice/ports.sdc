# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets outside the slice, derived from the top's registers next to each edge at the slow corner:
# clock to output 65 ps, a BUFx4 pin driver 52 ps, about 55 ps per 100 um of repeated M7, setup 25 ps,
# all derated by 5 %. At the tester's clock every port takes the top's 40 % of the period plus 500 ps
# for the top's wiring.
if {$at_speed} {
  # west: steering, tick and reset registers in the 5 um strip beside the pins, (65 + 52) x 1.05 = 123 ps
  set west_in 200

  # east: registered ready of the notification skid buffer beside the pins, as on the west
  set ready_in 200

  # east: echo OR register in the east strip up to four slices (310 um) away,
  # (3 x 55 + 40 for the OR + 25) x 1.05 = 242 ps
  set echo_out 450

  # east: notification skid buffer beside the pins, (10 + 25) x 1.05 = 37 ps
  set ntf_out 300

  # north: the top's copies of the configuration and bist_run, and its bist_done and bist_fail
  # registers, stand in the channel above the pins, as on the west and east
  set north_in 200
  set north_out 300

  # scan: the top's 320 ps at its pins plus 330 ps down the feed to the lowest slice
  set scan_in 650
  set scan_out 650

  # scan_en moves only at the tester's clock and is held low at speed, but the flow leaves it free and
  # times its tree at the core clock, so it gets the whole cycle there
  set enable_in 0
} else {
  set west_in 4500
  set ready_in 4500
  set echo_out 4500
  set ntf_out 4500
  set north_in 4500
  set north_out 4500
  set scan_in 4500
  set scan_out 4500
  set enable_in 4500
}

# west edge: header, tick and reset
set west [get_ports {hdr_valid hdr_data[*] tick reset}]
set_input_delay {*}$outside -max $west_in $west
set_input_delay {*}$outside -min 0 $west

# east edge: echo
set echo [get_ports {echo_valid echo_data[*]}]
set_output_delay {*}$outside -max $echo_out $echo
set_output_delay {*}$outside -min 0 $echo

# east edge: notification
set notification [get_ports {ntf_valid ntf_data[*]}]
set_output_delay {*}$outside -max $ntf_out $notification
set_output_delay {*}$outside -min 0 $notification
set_input_delay {*}$outside -max $ready_in [get_ports ntf_ready]
set_input_delay {*}$outside -min 0 [get_ports ntf_ready]

# north edge: configuration and BIST
set north [get_ports {cfg_* bist_run}]
set_input_delay {*}$outside -max $north_in $north
set_input_delay {*}$outside -min 0 $north
set bist [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $north_out $bist
set_output_delay {*}$outside -min 0 $bist

# north edge: scan
set_input_delay {*}$outside -max $scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $enable_in [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The tester strobes every scan_out before the rising edge. Each chain ends in a lockup latch that opens
# on the falling edge, so the slice's share at the tester's clock is 500 ps after that edge.
set_output_delay {*}$outside -max $scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en reaches scan_out only through the chains' output gates, so the path exists in capture alone.
# The tester strobes scan_out no earlier than the second edge after scan_en rises (Choiseul-CNA
# integration, section Ports and budgets), which the scan shift simulation asserts after a capture.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
