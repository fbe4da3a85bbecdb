--blackboxed-module cna_reset_sync
--blackboxed-module cna_clocks
--blackboxed-module cna_axi_regs
--blackboxed-module cna_config_pipe
--blackboxed-module cna_counters
--blackboxed-module cna_timebase
--blackboxed-module cna_steer
--blackboxed-module cna_feed
--blackboxed-module cna_slice
--blackboxed-module cna_echo_merge
--blackboxed-module cna_ntf_merge
--blackboxed-module cna_bist_ctrl
--blackboxed-module cna_tap
