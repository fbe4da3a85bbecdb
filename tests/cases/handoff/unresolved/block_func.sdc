source ports.sdc
set_input_delay $hdr_in -clock clk [get_ports {hdr_valid}]
