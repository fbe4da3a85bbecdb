# Release 1.4's top, in every stage of its layout (LAYOUT_HOOK, from lp.mk): settings of the
# place-and-route tool, which the design holds from the stage on.
#
# The tool's repairs cure by default the nets that switching neighbours may throw: from global placement
# on they cut long wires and buffer the nets into or over hardened blocks for sharper edges, which no limit
# of the specification asks for and sign-off does not judge. At this top, whose wires run over and between
# the eight slices, the layout of run r27 carried 10,102 repair buffers (0.748 mW) and that of run r29,
# without the cures, 2,576 (0.368 mW).
set_signoff_parts -noise_cures 0
# Placement and repairs price power beside area and time, the registers' clock pins by their clocks.
set_opt_config -area_per_power 1
