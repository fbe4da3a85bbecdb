include = ["signoff/cna_top_lp.limits.toml", "signoff/cna_top.shared.toml"]
design = "build/lp/cna_top_lp.json"
patience = 3

# the top of release 1.4: release 1.1's function implemented again for less power, with release 1.1's
# constraints and release 1.4's slice

[files]
synth = "build/lp/cna_top/synth.v"
def = "build/lp/cna_top/final.def"
gds = "build/lp/cna_top/final.gds"

# release 1.4's slice
[[macro]]
name = "cna_slice"
lef = "build/lp/cna_slice/abstract/cna_slice.lef"
gds = "build/lp/cna_slice/final.gds"
lib = { slow = "build/lp/cna_slice/abstract/cna_slice_ss.lib", typical = "build/lp/cna_slice/abstract/cna_slice_tt.lib", fast = "build/lp/cna_slice/abstract/cna_slice_ff.lib" }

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
