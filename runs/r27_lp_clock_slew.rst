r27: release 1.4's top laid out again for the slow-corner clock slew target
===========================================================================

Release 1.4's top was laid out again with a five-buffer clock trunk and trees bounded to 100 um between
cells (commit c31f5e7), and signed off in the project's checkout with ``signoff run --record`` after its
slice's run (``-j 6`` for the slice, ``-j 8`` for the top, with the project's checks of release 1.4 beside
the slice's run and nothing beside the top's), then checked with ``make lp-checks``, ``make lp-flat-timing`` and ``make lp-clock-slew`` as
``make signoff`` runs them. The sources are those of commit c31f5e7. This is not a release run, and it used
sign-off's own bars.

Verdicts
--------

::

    SIGNOFF PASS cna_slice_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cna_top_lp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
      faults, record
    OPEN  goals  fail logic_power_mw: 9.7263 (at most 9.2)

``record`` is not applicable because ``--record`` writes the figures to ``runs/signoff.csv`` rather than
comparing them. The slice's figures are those of run r25; the top's changed (setup slack, hold slack, power,
cell area, wire length).

Why the slew rose
-----------------

Run r25's top read 108.9 ps at ``clk_spine_buf_south/A``, against 87.6 ps in run r23, on the same trunk:
the same root, spine and tap buffers at the same places, and the same 145 um of M7 from the root to the south
spine. The slew at the end of that stretch follows the signal wiring that the router puts beside and under
it in the west strip, where the steering registers stand and the repair buffers of long wires run. Each
layout below was built from the named sources with the release's flow, and measured with the project's clock
slew check (``scripts/clock_slew.tcl``) on an extraction made in OpenROAD with sign-off's rules and via
resistances, which gives sign-off's figure on run r25's layout (108.9 ps) and, on run r23's sources
rebuilt, the 87.6 ps that run r23's sign-off read.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_spine_buf_south/A``
     - ``clk_root`` coupling, total capacitance
     - M5 wire within 0.1 um under the trunk
   * - run r23's sources (commit b82c07e), rebuilt
     - 87.6 ps
     - 6.1 fF, 38.3 fF
     - 393 um
   * - the same with release 1.4's flow constraint and the ports' rising-edge budgets on ``scan_out``
     - 93.8 ps
     -
     -
   * - run r25's sources with the routing adjustment of run r23 (0.25)
     - 107.3 ps
     - 11.5 fF, 43.1 fF
     - 534 um
   * - run r25's layout (adjustment 0.35)
     - 108.9 ps
     - 11.0 fF, 44.1 fF
     - 633 um

The flow constraint on the slices' scan outputs raised it by 6.2 ps, the TAP's mend with the slice laid out
again for its scan outputs by 13.5 ps more, and the adjustment by 1.6 ps: each change moved wires into the
strip beside the trunk. The trunk was never robust to them, since its 145 um stretch and its 194 um spines
leave the slew at their ends to whatever runs beside them.

Attempts
--------

Each attempt is a layout of the top from the sources of the release, with the flow's settings changed as
named, measured as above. Logic power is sign-off's ``power_mw`` less the slices' 219.19 mW, from ``signoff
run --only power,slack`` on the layout; run r25's layout reads 9.612 mW there.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Trees
     - Worst pin at SS
     - Logic power, setup at SS
   * - a repeater halfway to each spine
     - as built
     - 78.3 ps, an upper tree buffer of the core clock
     -
   * - a repeater
     - 60 um and 100 um bounds
     - 70.0 ps and 77.3 ps, the spine's farthest tap
     -
   * - a repeater, trunk nets at twice the width and spacing
     - 60 um and 100 um bounds
     - 69.0 ps and 74.6 ps; the router drew the trunk at the default width in the strip
     -
   * - a repeater and a branch buffer for each pair of slices
     - 100 um, 80 um, 70 um, 60 um bounds
     - 68.3 ps, 69.7 ps, 66.7 ps, 64.9 ps
     - 9.763 mW (100 um), 9.868 mW (70 um), 10.249 mW (60 um)
   * - repeater and branches, BUFx8 trunk buffers, BUFx4 taps
     - as built, 100 um, 90 um, 60 um bounds
     - 84.9 ps (the TAP's tree), 72.9 ps, 86.2 ps, 120.1 ps (a clock gate's output)
     - 9.867 mW and +10.5 ps (as built), 9.690 mW (100 um)
   * - the same
     - the TAP's tree built first with a 60 um bound, the rest as built
     - 72.1 ps
     - 9.816 mW, -3.9 ps
   * - the same
     - as built, then the tree wires over 100 um or 70 um buffered by the router's clock net repair
     - 82.8 ps and 89.3 ps
     -
   * - the same, or with BUFx12f trunk buffers
     - BUFx4 at every sink cluster, with and without a bound
     - 106.2 ps to 142.1 ps
     -
   * - the same, and BUFx12f trunk buffers
     - built without the data paths' timing
     - 78.2 ps to 182.5 ps, or global routing over its tracks east of slice 5
     -
   * - repeater and branches, BUFx12f trunk, BUFx8 repeaters and branches, BUFx4 taps
     - 100 um bound
     - global routing over its tracks east of slice 5
     -
   * - repeater and branches, BUFx12f trunk, BUFx4 taps (released)
     - 100 um bound
     - 68.3 ps
     - 9.726 mW, +22.9 ps
   * - the same, with BUFx12f or BUFx8 repeaters and branches
     - 110 um bound
     - 71.3 ps and 70.1 ps
     -

A repair of the project's own at global routing, which sized up the drivers of the clock nets whose buffer
inputs were slow and split the loads of those that spanned more than 100 um between the driver and a copy,
did not converge: each copy lengthened its parent's wire, and the worst pin rose to 102 ps in four rounds.
It is not in the flow.

Three more layouts of the released settings tried to win the power back with the placer's and repairs' own
prices, set in every stage by a hook that is not in the flow: ``set_opt_config -spend_slack 1`` met the
target (64.6 ps) but drew 9.97 mW, and ``-area_per_power 1`` left 69.8 ps at a clock gate's pin; both
together left 79.0 ps.

The released layout is the one with the repeater, the branch buffers, BUFx12f trunk buffers, BUFx4 taps and
the 100 um bound. Its logic power is 0.114 mW over run r25's layout: the trunk's added stages 0.043 mW and the
bounded upper trees 0.086 mW (85 cells against 61), with 0.015 mW fewer elsewhere. No attempt that met the
target kept run r25's figure, so the logic power figure of run r25 does not hold: without a bound, the trees'
draw varied from 9.61 to 9.87 mW from one layout to the next, and every bound that met 70 ps added upper tree
buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run r25
     - run r27
   * - slow-corner clock slew, every mode (``make lp-clock-slew``)
     - 108.9 ps at ``clk_spine_buf_south/A``, 25 pins over 70 ps
     - 68.3 ps at ``clockgate$_26/CLK``, none over; trunk pins at most 54.9 ps, tree buffer inputs 63.6 ps
   * - setup at SS, hold at FF, worst mode
     - +6.8 ps, +18.6 ps
     - +22.9 ps, +15.8 ps
   * - ``scan_out[71:8]`` at SS, shift and capture
     - +125.6 ps
     - +159.0 ps
   * - flat timing, every mode (``make lp-flat-timing``)
     - +26.7 ps, +9.8 ps
     - +24.2 ps, +13.7 ps
   * - logic power (goal 9.2 mW)
     - 9.612 mW
     - 9.726 mW, listed
   * - clock tree and gates, flip-flops, hold, repair and port buffers, other (``make power-breakdown``)
     -
     - 2.820, 5.862, 0.039, 0.795, 0.209 mW
   * - static drop at the workload
     -
     - 1.46 %
   * - SLVT share, leakage at SS 100 C (``make power-leakage``)
     -
     - 7.8 %, 282.8 uW
   * - scan wiring (``make lp-checks``)
     - 13.61 %
     - 13.11 %, listed
   * - chains, shift, equivalence, X checks, BIST on the routed netlist, drop-in, enable proofs
     - pass
     - pass

``make lp-checks`` failed the chain description of the top at first, since its committed tables name the
earlier layout's nets; ``make lp-chain-description`` wrote them again from this layout and the check then
passed. The comparison of every level's items with ``signoff/pending``, on run r25's items for the other
levels, gave: 295 items from 111 checks, 282 passed, 13 open on the pending list, 0 failed; the four
``clock_slew/cna_top_lp`` rows are gone from the list.

Not checked here
----------------

No release run was made, and the release bars were not applied. The hand-off views of release 1.4 were not
written again. The attempts' layouts were measured with the project's clock slew check on the extraction
described above, not with sign-off's own runs, except for the logic power and slack columns.
