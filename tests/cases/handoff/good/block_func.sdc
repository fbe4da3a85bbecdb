create_clock -name clk -period 800 [get_ports {clk}]
set_input_delay 100 -clock clk [get_ports {hdr_valid}]
