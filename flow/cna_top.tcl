# floorplan
set site            asap7sc7p5t
# slice 0 at the south edge; slices stand 64.8 um apart (8.64 um channels), 15 steps of 4.32 um, at
# which the rows and the M4 tracks of both levels fall in step; a 5.18 um west strip, a 29.16 um north
# band, and a 12.31 um east strip, whose M3, M5 and M7 carry the echo and notification buses of
# three slices past the fourth to the merge at the middle
set die_width       138.024
set die_height      538.92
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set signal_layers   M2-M7

set macro_master      cna_slice
set macro_arrangement column
set macro_count     8
set macro_x         5.184
set macro_y         0
set macro_pitch     64.8
set macro_halo      0.54

set pin_regions {
  left:250-258 {clk}
  left:*       {rst_n hdr_valid hdr_data*}
  right:190-350 {echo_valid echo_data* ntf_valid ntf_data* ntf_ready}
  top:8-130    {axi_* tck tms tdi tdo tdo_en trst_n scan_in* scan_out* scan_en test_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
# pins on the north edge keep 0.4 um from the M7 straps' edges
set pin_strap_clearance 0.4

# power grid
set pdn_pin_layer   {}
# straps: layer {width spacing pitch offset}, connections: layers and cut pitch, in um; M8 and M9
# straps are the layers' widest (2 um) on a 6.48 um pitch, which the early drop analysis sized
set pdn_straps {
  M7 {0.544 0.4 10.8 2.0}
  M8 {2.0 1.0 6.48 1.0}
  M9 {2.0 1.0 6.48 1.0}
}
# the via arrays' default pitch breaks the V6 and V8 spacing rules
set pdn_connects {
  M2 M7 0.078
  M7 M8 {}
  M8 M9 0.114
}
set pdn_macro_connects {
  M6 M7 {-cut_pitch 0.078}
}

# scan
set scan_chains     8
set scan_exclude    {u_tap.* u_core_reset.* u_axi_reset.* u_axi_clk_reset.* u_clocks.divider*}
set scan_not_last   {*_sync.stage1_q*}
set scan_band       8.64
set scan_end_lockup 0
set lockup_master   DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R

# placement; every port that switches gets a buffer of its own, test_mode too, which the flow holds
# by case analysis
set place_density   0.60
set port_buffers    1
set port_buffer_cases {test_mode}
set port_buffer_master BUFx4_ASAP7_75t_R

# clock tree
set regfile_master  fakeregfile_128x64
set clock_wire_layer M5
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew  70
# Flat timing reads the top's port paths against the mean arrival of every register, the slices' too,
# which lies 7 ps before the top's own at FF, so the top keeps 20 ps of hold margin.
set hold_margin     20
# own trunk on the west strip, routed on M7: a root buffer at the port, a spine buffer for each half of
# the slices, and a tap buffer beside each slice's clock pin; the level's registers hang on one tree
# below a core buffer at the port
set trunk_port      clk
set trunk_buffer    BUFx12f_ASAP7_75t_L
set tap_buffer      BUFx8_ASAP7_75t_L
set trunk_offset    1.0
set trunk_layer     M7
# the slice's mean register arrival from its clock pin, from its own sign-off run, per corner in ps; the
# top's registers are delayed to the slices' pins plus this
set block_clock_latency {slow 152 fast 88}
set delay_buffer    BUFx4_ASAP7_75t_L
set delay_buffers_max 12
set branch_roots    {u_clocks.u_axi_clk_mux.u_cell/Y}
set clock_ports     {tck}
set forwarded_port  axi_aclk
set forwarded_root  u_clocks.u_axi_clk_mux.u_cell/Y

# routing
set routing_adjustment 0.25
set fill_cells      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# early drop analysis: each slice at its estimated 28 mW (ten regfiles at 2 mW and the logic), fed
# by 16 um bumps on a 50 um checkerboard at the typical supply
set block_power     0.028
set bump_pitch      50.0
set bump_size       16.0
set supply_volts    0.7
set drop_resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
