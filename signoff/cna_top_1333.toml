include = ["signoff/cna_top_1333.limits.toml", "signoff/cna_top.shared.toml"]
design = "build/g1333/cna_top_1333.json"
patience = 3

# the top of the 1.333 GHz grade: release 1.1's RTL implemented again at 0.75 ns with the grade's slice

[files]
synth = "build/g1333/cna_top/synth.v"
def = "build/g1333/cna_top/final.def"
gds = "build/g1333/cna_top/final.gds"

# the grade's own slice
[[macro]]
name = "cna_slice"
lef = "build/g1333/cna_slice/abstract/cna_slice.lef"
gds = "build/g1333/cna_slice/final.gds"
lib = { slow = "build/g1333/cna_slice/abstract/cna_slice_ss.lib", typical = "build/g1333/cna_slice/abstract/cna_slice_tt.lib", fast = "build/g1333/cna_slice/abstract/cna_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cna_top_1333/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cna_top_1333/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cna_top_1333/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cna_top_1333/capture.sdc"]
