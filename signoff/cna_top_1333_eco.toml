include = ["signoff/cna_top_1333.limits.toml", "signoff/cna_top.shared.toml"]
design = "build/eco13/cna_top_1333_eco.json"
patience = 3

# Release 1.3.1: the grade's ID and TICK_DIV reset value and the TAP's reset mend, changed by a metal-only ECO
# on the grade's routed top, with spare cells and rewired gates from eco/1.3/gates.tsv. Equivalence compares
# the changed netlist with a synthesis of the patched RTL.

[files]
synth = "build/eco13/cna_top/synth.v"
def = "build/eco13/cna_top/final.def"
gds = "build/eco13/cna_top/final.gds"

# the grade's own slice, unchanged
[[macro]]
name = "cna_slice"
lef = "build/g1333/cna_slice/abstract/cna_slice.lef"
gds = "build/g1333/cna_slice/final.gds"
lib = { slow = "build/g1333/cna_slice/abstract/cna_slice_ss.lib", typical = "build/g1333/cna_slice/abstract/cna_slice_tt.lib", fast = "build/g1333/cna_slice/abstract/cna_slice_ff.lib" }

# Every cell, its place and the fill stay those of the grade's top; the change lies on M1 to M4 and V1 to
# V3, and the masks above are held.
[frozen]
start = "build/g1333/cna_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the grade's final top, whose base layers are taken as taped out"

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

# a metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Estimate: the change table touches 53 nets, the new nets of the used spares, the nets that gain or lose
# a pin and the used groups' tie nets, 37 for the ID and TICK_DIV and 16 for the TAP. No other net is routed
# again.
[[goal]]
figure = "nets_rerouted"
max = 53
