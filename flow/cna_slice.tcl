# floorplan
set site            asap7sc7p5t
# five macro pairs standing back to back, each with a 7 um pin channel, span 120.5 um; 208 rows
# give 3,960 um2 beside the macros; the frozen netlist placed 2,477 um2 at 206 rows, 63.6 %
set die_width       120.528
set die_height      56.16
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set signal_layers   M2-M6

set macro_master      fakeregfile_128x64
set macro_arrangement pairs
set macro_groups {
  {word_c0_b0 word_c0_b1} {word_c1_b0 word_c1_b1} {word_c2_b0 word_c2_b1}
  {word_c3_b0 word_c3_b1} {coal_b0 coal_b1}
}
set macro_halo        0.54
set macro_pin_channel 7.02
# the regfiles' obstructions fill M1 to M3 to their edges, so backs stand clear of spacing rules;
# groups start on a 0.432 um grid, the site's and the M5 tracks' common step, so that every
# group's pins meet the tracks alike
set macro_back_gap    0.1
set macro_x_grid      0.432
# on a 2.16 um grid both the rows (0.27) and the macro's M4 pins (0.048) stay on their grids
set macro_grid        2.16

set pin_regions {
  left:*  {clk reset tick hdr_valid hdr_data*}
  right:* {echo_valid echo_data* ntf_valid ntf_data* ntf_ready}
  top:*   {cfg_* bist_run bist_done bist_fail* scan_en scan_in* scan_out*}
}
# In shift the top carries each chain's output to the north band on the BIST fail wire of the same
# number, so each scan_out pin stands beside that bist_fail pin.
set pin_groups {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pin_groups [list bist_fail\[$chain\] scan_out\[$chain\]]
}
# the top's M6 tracks fall in step with a slice only every 8.64 um, and the slices stand 64.8 um
# apart, so the slice's signal pins stay on M4 and M5
set pin_layers_horizontal {M4}
set pin_layers_vertical   {M5}

# power grid
set pdn_pin_layer   M6
# straps: layer {width spacing pitch offset}, connections: layers and cut pitch, in um; the M6 pairs
# keep 2.7 um from the north and south edges, where the top's wires reach the slice's pins. Nine M5 pairs
# fall in each 24.192 um step of the macro groups, so that a pair stands just inside each end of every pin
# channel's rows and three cross each regfile, whose 12.7 mA need the wider straps.
set pdn_straps {
  M5 {0.216 0.072 2.688 0.972}
  M6 {0.288 0.096 5.4 2.700}
}
set pdn_connects {
  M2 M5 {}
  M5 M6 {}
}
# The regfile's M4 supply pins are 96 nm tall and have no layout of their own, so a via pad that fills
# one breaks the rule against M4 widths that are even multiples of 24 nm once the slice's GDS is merged.
# One row of cuts in a 72 nm pad keeps inside the pin.
set pdn_macro_connects {
  M4 M5 {-max_rows 1}
}
set pdn_via_pad {M4 0.072}

# scan
set scan_chains     8
set scan_exclude    {}
set scan_not_last   {}
set scan_band       4.32
set scan_end_lockup 1
set lockup_master   DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R

# placement; every port that switches gets a buffer of its own
set place_density   0.70
set port_buffers    1

# clock tree
set regfile_master  fakeregfile_128x64
set clock_wire_layer M5
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# 70 ps at the slow corner gives about 51 ps at the typical one, against its limit of 60
set clock_max_slew  70
# hold inside the slice reads 4 to 6 ps worse across the hierarchy than in the slice's own run, which
# gave 6.6 ps at a 10 ps margin
set hold_margin     16
# Each regfile clock pin loads 25 fF. Hung on the nearest leaf after the tree, a pair of regfiles
# slowed a BUFx4 leaf to 260 ps of slew and clocked its flops 130 ps late, so the tree builder
# takes the regfiles as sinks of the register tree and balances them with the flops.
set macro_clocks_on_tree 1
# registers on port paths must stay within 40 ps of the mean arrival at every corner
set clock_max_skew  30

# routing
set routing_adjustment 0.25
set fill_cells      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
