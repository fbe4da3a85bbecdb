# clock tree
# The AXI read value is taken on clk one cycle after the read address on the divided clock, whose branch
# reaches its registers about 300 ps after the core registers' clock, so the read value's registers take
# their clock two delay buffers later.
set clock_delays {u_axi_regs.read_value_q* 2}

# repair
# Sign-off read the far slice's echo into its half's merge register 6 ps worse than the flow's own timing
# (-0.7 ps against +5.3 ps), so setup repair after the tree keeps a margin.
set setup_margin 15

# spare cells
# 33 groups of eight are 264 cells, 1.0 % of the about 26,400 standard cells of the release's routed top
set spare_groups     33
# The kit has no MUX2, so the AO22 is the group's multiplexer, with the second inverter on its select.
set spare_mix {
  inverter   INVx1_ASAP7_75t_R   low
  inverter_2 INVx1_ASAP7_75t_R   low
  nand2      NAND2x1_ASAP7_75t_R high
  nor2       NOR2x1_ASAP7_75t_R  low
  aoi22      AOI22x1_ASAP7_75t_R low
  mux2       AO22x1_ASAP7_75t_R  low
  buffer     BUFx2_ASAP7_75t_R   low
  flop       SDFHx1_ASAP7_75t_R  low
}
set spare_tie_low    TIELOx1_ASAP7_75t_R
set spare_tie_high   TIEHIx1_ASAP7_75t_R
set spare_group_rows 2
# the west and east strips, the channels between the slices and the north band
set spare_areas      {west east channel north}
# the west strip is 539 um long but 5 um wide, so its free area alone gives it too few groups
set spare_max_pitch  90
set spare_edge_clearance 1.08
set scan_spare_cells {spare_*}
