include = ["signoff/cna_top.limits.toml", "signoff/cna_top.shared.toml"]
design = "build/eco/mended/design.json"
patience = 3

# Release 1.1.1: release 1.1's notification stall counter and the TAP's reset mend, added by an ECO on
# release 1.0's final top. Equivalence compares the ECO's netlist with a synthesis of the patched RTL.
[files]
synth = "build/eco/cna_top/synth.v"
def = "build/eco/cna_top/final.def"
gds = "build/eco/cna_top/final.gds"

# the slice of release 1.0, as built for this top
[[macro]]
name = "cna_slice"
lef = "build/cna_slice/abstract/cna_slice.lef"
gds = "build/cna_slice/final.gds"
lib = { slow = "build/cna_slice/abstract/cna_slice_ss.lib", typical = "build/cna_slice/abstract/cna_slice_tt.lib", fast = "build/cna_slice/abstract/cna_slice_ff.lib" }

# Sign-off counts no fill cell as a start cell of the placement, and an except entry that matches no change
# fails, so the fill under new cells is not listed here: make eco-start-check holds the start to the ECO's
# own list of it.
[frozen]
start = "build/cna_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.0's final top, on which the ECO is made"

# each mode of the ECO's own constraints: func and bist take no path into the first flop of a chain, which
# the new registers now drive
[[mode]]
name = "func"
sdc = ["constraints/cna_top_eco/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cna_top_eco/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cna_top_eco/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cna_top_eco/capture.sdc"]

# The ECO's own targets, from its estimate: about 235 logic cells from the delta (145 copied from the
# synthesis, 84 that rectify the read and write paths, 5 tap buffers and a clock leaf), up to 110 buffers
# from repair and a few hold buffers; cells_added counts no fill, as sign-off counts none. No start cell
# moves. About 350 new nets and up to 250 start nets whose pins change or whose wires the router moves.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
