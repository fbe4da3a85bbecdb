# pins
set pin_table lp/cna_top.pins

# clock trees
# Every clock gate from synthesis gets a tree of its own, whose root buffer the tree builder picks by load.
# With the trunk's BUFx12f at every root, the 132 trees of a first build with gates in every unit took 130
# more of them, and the tree drew 4.1 mW against release 1.1's 2.8 mW.
set gated_clock_trees 1
set clock_root_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# global routing
# The counters' clock gates and their trees stand at the west end of the channel between slices 6 and 7,
# where it meets the west strip, and global routing left edges there over their tracks. With the release's
# 0.25 the detailed router took 12 minutes to close them; with 0.35 it took 2.5.
set routing_adjustment 0.35

# route repair
# Sign-off's deck found M3 corner-to-corner spacing (M3.S.6) at (124.33, 194.38) um, where net3258's via
# lands beside the slice's own M3, which the slice's abstract does not show to the router. The net is routed
# again with the rest held.
set repair_nets {net3258}
