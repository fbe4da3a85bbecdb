--blackboxed-module cna_flush
--blackboxed-module cna_slice_input
--blackboxed-module cna_op_control
--blackboxed-module cna_valid_flags
--blackboxed-module cna_column
--blackboxed-module cna_coalescer
--blackboxed-module cna_ram_128x64
--blackboxed-module cna_picker
--blackboxed-module cna_slice_output
--blackboxed-module cna_ntf_fifo
--blackboxed-module cna_bist_engine
