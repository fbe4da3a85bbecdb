# pins
set pin_table lp/cna_top.pins

# clock gates from synthesis
set gated_clock_trees 1
