include = ["signoff/cna_top.limits.toml", "signoff/cna_top.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/cna_top/synth.v"
def = "build/cna_top/final.def"
gds = "build/cna_top/final.gds"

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
