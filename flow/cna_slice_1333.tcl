# spare cells
# 20 groups of eight are 160 cells, 1.0 % of the 15,514 standard cells of the release's routed slice
set spare_groups     20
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
# the five pin channels and the rows north and south of the regfiles
set spare_areas      {pin_channel north south}
# the slice's areas get a group every 40 um or closer by their free area alone
set spare_max_pitch  40
set spare_edge_clearance 1.08
set scan_spare_cells {spare_*}
