# pins
set pin_table lp/cna_top.pins

# clock trees
# Every clock gate from synthesis gets a tree of its own, whose root buffer the tree builder picks by load.
# With the trunk's BUFx12f at every root, the 132 trees of a first build with gates in every unit took 130
# more of them, and the tree drew 4.1 mW against release 1.1's 2.8 mW.
set gated_clock_trees 1
set clock_root_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
