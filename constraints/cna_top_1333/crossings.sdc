# The crossings of the release (constraints/cna_top), each bounded to one 750 ps core clock period of the grade in every mode

# TAP to core: the BIST request level into its synchronizer on clk, bounded to one clk period
set_max_delay 750 -ignore_clock_latency -from [get_cells u_tap.request_q*] \
  -to [get_cells u_bist_ctrl.u_request_sync.stage1_q*]

# tck and clk are asynchronous, so the request has no hold check
set_false_path -hold -from [get_cells u_tap.request_q*] -to [get_cells u_bist_ctrl.u_request_sync.stage1_q*]

# core to TAP: done and running into their synchronizer on tck, bounded to one clk period
set_max_delay 750 -ignore_clock_latency -from [get_cells {u_bist_ctrl.done_q* u_bist_ctrl.running_q*}] \
  -to [get_cells u_tap.u_status_sync.stage1_q*]

# tck and clk are asynchronous, so done and running have no hold check
set_false_path -hold -from [get_cells {u_bist_ctrl.done_q* u_bist_ctrl.running_q*}] \
  -to [get_cells u_tap.u_status_sync.stage1_q*]

# core to TAP: the fail map is held from done until the next start and is captured only after done has
# passed its synchronizer, so it takes the same bound
set_max_delay 750 -ignore_clock_latency -from [get_cells u_bist_ctrl.fail_map_q*] -to [get_cells u_tap.dr_q*]

# tck and clk are asynchronous, so the fail map has no hold check
set_false_path -hold -from [get_cells u_bist_ctrl.fail_map_q*] -to [get_cells u_tap.dr_q*]

# the resets are asserted asynchronously, into their synchronizers and trst_n into the TAP's registers,
# and their recovery is bounded to one clk period
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n trst_n}]

# no removal check on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n axi_rst_n trst_n}]
