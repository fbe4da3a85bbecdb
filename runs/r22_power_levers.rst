r22: release 1.4's levers, each judged by a sign-off power run
==============================================================

These runs built ``cna_slice_lp`` and ``cna_top_lp`` in the project's checkout (``make lp``) and judged each
change by ``signoff run ... --only power`` on the routed level, against release 1.1's figures of run r19
(slice 8.437 mW, top 10.237 mW of logic). Run r21 showed where the power goes: flip-flop clock pins and the
clock tree, with nearly every register changing in under 5 % of the workload's cycles.

Clock gates from synthesis
--------------------------

Expected: each gated flop saves most of its 1.4 uW where its enable is low; a gate costs about 0.6 uW in the
slice. Synthesis was given ``set_clock_gating`` on every enable of four bits or more, at most 16 bits behind a
gate. The gates' test enable came out tied low, and the scan shift check then failed on the gated chains'
flops until the stage ``gate_test`` joined it to ``scan_en``.

The first slice took 7.514 mW. Its pins, though, had moved: the drop-in check against release 1.1's routed
DEF failed with 297 of 310 pins off their places along their edges (up to 54 um), because the pin placer
places them by the netlist. With the pins placed from a table of release 1.1's DEF the check passed at both
levels, and the slice read 7.722 mW. The tree builder had driven the register clusters with 74 BUFx8 in
place of about 100 BUFx4, and the tree drew 2.27 mW against 2.10.

The top with gates on every enable read 10.907 mW, above release 1.1. The gates' enables were high in 85 % of
the workload's cycles (the notification merge's skid buffers load whenever they are not full, 99.6 %), so
the flip-flops saved 0.25 mW, while the 132 gates drew 0.28 mW and their trees, each rooted in a BUFx12f,
raised the tree from 2.72 to 3.45 mW. A data compare on the skids' registers, which would gate them exactly,
left the multiplexer in place on 1,212 bits in synthesis, whose enables arrive late behind the slices'
outputs, so it was not taken.

.. list-table::
   :header-rows: 1

   * - Slice
     - Gates (bits)
     - Logic (mW)
     - Clock
     - Sequential
   * - release 1.1 (r19)
     - 1 (42)
     - 8.437
     - 2.419
     - 5.617
   * - every enable gated, pins by the placer
     - 33 (463)
     - 7.514
     - 2.119
     - 5.009
   * - the same with release 1.1's pins
     - 33 (463)
     - 7.722
     -
     -
   * - BUFx4 forced at the register clusters
     - 33 (463)
     - 7.542
     - 2.137
     - 5.009
   * - and 24 sinks a cluster with the slew target at the sinks
     - 33 (463)
     - 7.643
     - 2.228
     - 5.010
   * - gates only where the enable is low
     - 30 (432)
     - 7.655
     - 2.258
     - 4.996
   * - and the RTL patch's enables, tree left free
     - 61 (823)
     - 7.386
     - 2.491
     - 4.464

.. list-table::
   :header-rows: 1

   * - Top
     - Gates (bits)
     - Logic (mW)
     - Clock
     - Sequential
   * - release 1.1 (r19)
     - 0
     - 10.237
     - 2.753
     - 6.411
   * - every enable gated, each gate's tree rooted by load
     - 132 (1,811)
     - 10.907
     - 3.738
     - 6.156
   * - gates on the counters and TAP only
     - 23 (241)
     - 10.012
     - 2.905
     - 6.105
   * - and BUFx4 forced at the register clusters
     - 23 (241)
     - 10.062
     - 2.927
     - 6.117
   * - the RTL patch (``ID`` only at the top), tree left free
     - 23 (241)
     - 10.071
     - 2.935
     - 6.105
   * - and the configuration delay line gated (run r23)
     - 38 (426)
     - 9.729
     - 2.907
     - 5.752

Forcing BUFx4 at the clusters gave no steady gain: the slice's tree moved by 0.1 mW either way from one
placement to the next, and the tree builder's own slew estimate at the registers rose from 67 to 84 ps at
SS, over its 70 ps target. It was left out. Gating the AXI read value at the top gave it a later core
clock, and the crossing from the AXI registers into it missed setup by 11.2 ps in the flow, so it stays
ungated.

RTL enables
-----------

Two groups of the slice had no common enable: the 256 valid flags (0.385 mW, no flag changed in the workload)
and the configuration copies (about 140 bits loading every cycle from values that change only on a
configuration write). Expected: about 0.5 mW. ``lp/rtl.patch`` gives each group of 16 flags one enable and
each copy an enable that is high in reset and where it differs from its source, each proved on release 1.1's
RTL (``make lp-enable-proofs``). Written first as ``if (d != q)``, the copies stayed unknown in four-state
simulation and the bench failed on the workload; with the reset term every run passes on the RTL and the
netlist. Written as a branch, the flags' clear became a synchronous reset and synthesis found no enable;
written as a mask, each group got a gate. Gates in the slice rose from 30 to 61 (823 bits), and its logic
power fell to 7.386 mW, sequential 4.464 mW, 0.214 mW under the goal. The patch makes ``ID`` read 0x434E_0104;
the bench with ``lp/tb.patch`` passes its twelve runs on the patched RTL and fails the five that read ``ID``
on release 1.1's, each on that read alone (``register 000 reads 434e0101, expected 434e0104``).

At the top the same kind of enable was tried on the configuration copies at each slice's edge, the BIST
fail registers and the delay line. Synthesis took none on the first two, whose copies drive the slices' pins
or take the slices' outputs, which have no timing in the top's synthesis ("no enable can be taken"), and
gated the delay line's 185 bits, which took the top from 10.07 to 9.73 mW (run r23).

Routing
-------

Two builds of the top left one spacing violation on M4 at the west edge of slice 7, by a repair buffer's net
in the 5.2 um strip, after ten minutes of detailed routing (``DRT-9910``). The stage ``route_repair`` removed
that net's wires and routed it again with the rest held, clean in one round (83 s). Later builds routed clean,
in 26 s to 13 minutes: the router reaches a few violations within two minutes and spends the rest on them, in
the strip west of slice 7 at y 454 to 470 um, where global routing reports its tightest edges (``GRT-1288``,
near x 3.4 um, y 459.4 um). The counters' clock gates and their trees stand at the west end of the channel
between slices 6 and 7, next to that spot. In CI the route of run r23's top took over 19 minutes beside the
other lanes, so two builds were made from run r23's sources: without the counters' gates the route closed in
52 s, and with the global routing adjustment at 0.35 in place of 0.25 it closed in 143 s, with the gates kept.
The adjustment was taken, since the gates save 0.26 mW; that top reads +20.2 ps setup and +16.2 ps hold in the
flow, and the drop-in check passes. A sign-off power run on it (``--only power``) read 9.724 mW of logic,
against 9.729 mW before the adjustment.
