# pins
set pin_table lp/cna_top.pins

# clock trees
# Every clock gate from synthesis gets a tree of its own, whose root buffer the tree builder picks by load.
# With the trunk's BUFx12f at every root, the 132 trees of a first build with gates in every unit took 130
# more of them, and the tree drew 4.1 mW against release 1.1's 2.8 mW.
set gated_clock_trees 1
set clock_root_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# clock trunk
# The trunk runs on M7 through the west strip, beside the steering registers and the long wires that repair
# buffers there, whose coupling sets the slew at the end of a long stretch: over the 145 um from the root to
# the south spine it reached 109 ps at SS, and over the 97 um from a spine to its farthest tap 78 ps. A
# repeater halfway to each spine and a branch buffer for each pair of slices keep every stretch under 75 um,
# so that each slice's clock passes five buffers. The taps drive the slices' 12 fF clock pins alone, which a
# BUFx4 does.
set trunk_repeaters   1
set trunk_branch_taps 2
set tap_buffer        BUFx4_ASAP7_75t_L
# The tree builder sizes each tree for its register pins alone, so the inputs of the tree buffers at the far
# end of a long upper wire, such as those along the steering registers in the west strip, reach 91 ps. At
# most 100 um between two cells of a tree keeps them under 70 ps.
set clock_tree_options {-distance_between_buffers 100}
# The bound leaves a net of the upper tree free to reach from the middle of the die to leaves at both
# edges, as one from a BUFx12f over 268 um to six leaf buffers did (78 ps at the far leaf's input): such
# nets are split after the tree (flow/clock_trunk.tcl).
set clock_net_split 1

# global routing
# The counters' clock gates and their trees stand at the west end of the channel between slices 6 and 7,
# where it meets the west strip, and global routing left edges there over their tracks. With the release's
# 0.25 the detailed router took 12 minutes to close them; with 0.35 it took 2.5.
set routing_adjustment 0.35
