# pins
set pin_table lp/cna_slice.pins
