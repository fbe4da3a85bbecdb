# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$at_speed} {
  # The AXI clock is clk divided by two. It is defined on the kit buffer after the divider register,
  # because the tree builder fails on a clock defined at the register's own output.
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clocks.u_axi_clk_root.u_cell/Y]
  set_clock_uncertainty -setup 25 [get_clocks axi_clk]
  set_clock_uncertainty -hold 8 [get_clocks axi_clk]
  set forwarded_master axi_clk
} else {
  set forwarded_master clk
}

# The AXI master runs on the clock of the AXI registers' branch, forwarded on axi_aclk. It is
# defined on the port, so the AXI ports count from the clock's arrival at that pin.
create_generated_clock -name axi_aclk -source [get_pins u_clocks.u_axi_clk_mux.u_cell/Y] \
  -master_clock $forwarded_master -divide_by 1 [get_ports axi_aclk]
set_clock_uncertainty -setup 25 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# TAP clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the slice's timing view takes the 10 % of a typical-only view, because its arcs are estimates from its layout
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */cna_slice]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */cna_slice]
