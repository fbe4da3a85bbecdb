include = "signoff/cna_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cna_top/synth.v"
def = "build/cna_top/final.def"
gds = "build/cna_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cna_slice"
lef = "build/cna_slice/abstract/cna_slice.lef"
gds = "build/cna_slice/final.gds"
lib = { slow = "build/cna_slice/abstract/cna_slice_ss.lib", typical = "build/cna_slice/abstract/cna_slice_tt.lib", fast = "build/cna_slice/abstract/cna_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cna_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cna_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cna_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cna_top/capture.sdc"]

[power]
workload = "test=workload,seed=1"
# Bumps on a 50 um pitch, centred on the 163.35 x 436.86 um die (3 x 8), VDD and VSS alternating as a
# checkerboard. Each bump feeds the nearest M9 strap of its net at three points along its footprint.
# The list follows the floorplan: the strap positions and the die size.
sources.VDD = [
  ["M9", 28.20, 37.43], ["M9", 28.20, 43.43], ["M9", 28.20, 49.43],
  ["M9", 136.20, 37.43], ["M9", 136.20, 43.43], ["M9", 136.20, 49.43],
  ["M9", 71.40, 87.43], ["M9", 71.40, 93.43], ["M9", 71.40, 99.43],
  ["M9", 28.20, 137.43], ["M9", 28.20, 143.43], ["M9", 28.20, 149.43],
  ["M9", 136.20, 137.43], ["M9", 136.20, 143.43], ["M9", 136.20, 149.43],
  ["M9", 71.40, 187.43], ["M9", 71.40, 193.43], ["M9", 71.40, 199.43],
  ["M9", 28.20, 237.43], ["M9", 28.20, 243.43], ["M9", 28.20, 249.43],
  ["M9", 136.20, 237.43], ["M9", 136.20, 243.43], ["M9", 136.20, 249.43],
  ["M9", 71.40, 287.43], ["M9", 71.40, 293.43], ["M9", 71.40, 299.43],
  ["M9", 28.20, 337.43], ["M9", 28.20, 343.43], ["M9", 28.20, 349.43],
  ["M9", 136.20, 337.43], ["M9", 136.20, 343.43], ["M9", 136.20, 349.43],
  ["M9", 71.40, 387.43], ["M9", 71.40, 393.43], ["M9", 71.40, 399.43],
]
sources.VSS = [
  ["M9", 90.40, 37.43], ["M9", 90.40, 43.43], ["M9", 90.40, 49.43],
  ["M9", 25.60, 87.43], ["M9", 25.60, 93.43], ["M9", 25.60, 99.43],
  ["M9", 133.60, 87.43], ["M9", 133.60, 93.43], ["M9", 133.60, 99.43],
  ["M9", 90.40, 137.43], ["M9", 90.40, 143.43], ["M9", 90.40, 149.43],
  ["M9", 25.60, 187.43], ["M9", 25.60, 193.43], ["M9", 25.60, 199.43],
  ["M9", 133.60, 187.43], ["M9", 133.60, 193.43], ["M9", 133.60, 199.43],
  ["M9", 90.40, 237.43], ["M9", 90.40, 243.43], ["M9", 90.40, 249.43],
  ["M9", 25.60, 287.43], ["M9", 25.60, 293.43], ["M9", 25.60, 299.43],
  ["M9", 133.60, 287.43], ["M9", 133.60, 293.43], ["M9", 133.60, 299.43],
  ["M9", 90.40, 337.43], ["M9", 90.40, 343.43], ["M9", 90.40, 349.43],
  ["M9", 25.60, 387.43], ["M9", 25.60, 393.43], ["M9", 25.60, 399.43],
  ["M9", 133.60, 387.43], ["M9", 133.60, 393.43], ["M9", 133.60, 399.43],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties the top's scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
reason = "AXI reset, asserted asynchronously into two-stage synchronizers on axi_clk and on clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset straight into the TAP's registers; it is released with tms high, so Test-Logic-Reset holds whatever edge of tck meets the release"

# TAP and BIST controller
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request_q*"]
reason = "BIST request, a level held for many tck cycles, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done_q*", "u_bist_ctrl.running_q*"]
reason = "BIST done and running, registered levels, into a two-stage synchronizer on tck"

[[crossing]]
scheme = "static"
from = ["u_slice_*.echo_data"]
to = ["u_echo_merge.half_data_q"]
reason = "the slice drives the connection's slice bits of its echo (32:30) as constant zero, so its timing view has no arc for them, and the merge ORs the slice number into them"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_map_q*"]
reason = "the fail map is held from done until the next start, and is read only once done is seen through its synchronizer"

[[allow]]
what = "constant_output"
names = ["ntf_data[27]", "ntf_data[28]", "ntf_data[29]", "ntf_data[30]", "ntf_data[31]", "ntf_data[32]",
         "ntf_data[33]", "ntf_data[34]", "ntf_data[35]", "ntf_data[36]", "ntf_data[37]", "ntf_data[38]",
         "ntf_data[39]", "ntf_data[40]", "ntf_data[41]", "ntf_data[42]"]
reason = "bitmap bits at and above PATHS (16) are zero by the notification format"

[[allow]]
what = "constant_output"
names = ["ntf_data[119]", "ntf_data[120]", "ntf_data[121]", "ntf_data[122]", "ntf_data[123]",
         "ntf_data[124]", "ntf_data[125]", "ntf_data[126]", "ntf_data[127]"]
reason = "notification bits 127:119 are zero by the notification format"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word-aligned, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has a bit above 15, so the upper half of the write data and its byte strobes select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain crosses between the clk and axi_clk branches"
