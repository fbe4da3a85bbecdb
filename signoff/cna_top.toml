include = ["signoff/cna_top.limits.toml", "signoff/cna_top.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/cna_top/synth.v"
def = "build/cna_top/final.def"
gds = "build/cna_top/final.gds"

# the slice of release 1.0, as built for this top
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
