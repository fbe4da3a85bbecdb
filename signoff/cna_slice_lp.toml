include = "signoff/cna_slice_lp.limits.toml"
design = "build/lp/cna_slice_lp.json"

# the slice of release 1.4: release 1.1's function implemented again for less power, with release 1.1's constraints

[files]
synth = "build/lp/cna_slice/synth.v"
def = "build/lp/cna_slice/final.def"
gds = "build/lp/cna_slice/final.gds"

# The kit's timing and pins without its power groups (make regfile-view), so that each regfile counts
# exactly the specification's 2.0 mW of power.macro_mw
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cna_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cna_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cna_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cna_slice/capture.sdc"]

# Port budgets outside the slice, as derived in its constraints from the top's registers beside each edge
[[timing.port]]
name = ["hdr_valid", "hdr_data*", "tick", "reset", "ntf_ready", "cfg_*", "bist_run"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["echo_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ntf_valid", "ntf_data*", "bist_done", "bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.65]

# scan_en is held low at speed
[[timing.port]]
name = ["scan_en"]
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

# the tester's 40 % at the top's pins and 0.5 ns of the top's wiring
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
workload = "test=workload,seed=1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["echo_data[30]", "echo_data[31]", "echo_data[32]",
         "ntf_data[0]", "ntf_data[1]", "ntf_data[2]"]
reason = "the slice number in the connection field is added by the top, so the slice drives it as zero"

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
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch before its scan_out, where it crosses to the top"
