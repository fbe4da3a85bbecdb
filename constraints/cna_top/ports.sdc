# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the registers' mean clock arrival, the AXI ports' from the forwarded clock's pin
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi [list -clock axi_aclk]
set tap [at_mean_arrival tck]

# 40 % of the tester's period at every port in shift and capture
if {$at_speed} {
  set hdr_in 320
  set echo_out 360
  set ntf_out 440
  set ready_in 440
  set axi_in 800
  set axi_out 800
} else {
  set hdr_in 4000
  set echo_out 4000
  set ntf_out 4000
  set ready_in 4000
  set axi_in 4000
  set axi_out 4000
}
set scan_budget [expr {0.4 * $clk_period}]
set tap_budget [expr {0.4 * $tck_period}]

# header
set header [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -max $hdr_in $header
set_input_delay {*}$outside -min 0 $header

# echo
set echo [get_ports {echo_valid echo_data[*]}]
set_output_delay {*}$outside -max $echo_out $echo
set_output_delay {*}$outside -min 0 $echo

# notification
set notification [get_ports {ntf_valid ntf_data[*]}]
set_output_delay {*}$outside -max $ntf_out $notification
set_output_delay {*}$outside -min 0 $notification
set_input_delay {*}$outside -max $ready_in [get_ports ntf_ready]
set_input_delay {*}$outside -min 0 [get_ports ntf_ready]

# scan and test control
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# The tester strobes all 72 scan outputs before the rising edge. A slice chain ends in a lockup latch that
# opens on the falling edge, so its output has 10 % of the period, half of it in the slice.
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set slice_chains {}
for {set chain 8} {$chain < 72} {incr chain} {
  lappend slice_chains "scan_out\[$chain\]"
}

# The fail registers beside each slice share the fail wire with the slice's scan output, and the port is
# scan_en AND (scan_en ? scan data : fail bit), so no fail bit reaches it. The path is timed only in
# capture, where scan_en is free; make scan-select-proof proves that it is false.
set_false_path -from [get_cells {g_feed*.u_feed.bist_fail_q*}] -to [get_ports $slice_chains]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
                           axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
                            axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max $axi_in $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_out $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TAP, with tdo from the falling edge to the master's next rising edge
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# scan_en reaches scan_out only through the chains' output gates, so the path exists in capture alone.
# The tester strobes scan_out no earlier than the second edge after scan_en rises (Choiseul-CNA
# integration, section Ports and budgets), which the scan shift simulation asserts after a capture.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
