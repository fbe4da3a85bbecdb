r29: release 1.4's top laid out again for its logic power, with the slow-corner clock slew target held
=======================================================================================================

Run r27 met the tree's 70 ps target at SS at every clock pin of release 1.4's top, but its logic power, 9.726
mW, was 0.114 mW over run r25's 9.612 mW. This run laid the top out again with the sources of commit a90cecc
(tool settings of commit 4d803a8) and signed it off in the project's checkout with ``signoff run
signoff/cna_top_lp.toml -j 8 --record``, nothing beside it, then ran ``make lp-checks``, ``make
lp-clock-slew`` and ``make lp-flat-timing`` as ``make signoff`` runs them. The slice was built again by the same
make and came out byte for byte as in runs r25 and r27 (final DEF, abstract and timing views), so its
sign-off of run r27 stands. This is not a release run, and it used sign-off's own bars.

Verdict
-------

::

    SIGNOFF OPEN cna_top_lp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
      faults, record
    OPEN  goals  fail logic_power_mw: 9.2717 (at most 9.2)

``record`` is not applicable because ``--record`` writes the figures to ``runs/signoff.csv`` rather than
comparing them. The 0.072 mW over the goal stays listed in ``signoff/pending``.

Where the power went
--------------------

Run r27's breakdown (``make power-breakdown``) put 10,102 repair buffers at the top, 0.748 mW, where the
slices' wires and the top's long wires meet. The place-and-route tool's logs name most of them: from global
placement on, its repairs cure nets that switching neighbours may throw, by cutting long wires and by giving
the nets into or over hardened blocks sharper edges (3,219 such nets at global routing alone, with 3,592
buffers inserted there). No limit of the specification asks for these cures, and sign-off judges none of
them: it times the extracted wires and runs no noise analysis. Global placement of run r27 added 27 % of cell
area for buffers and sizes, against 7 % without the cures. The rest of the overshoot over run r25 was the clock tree:
the trunk's added stages (0.043 mW) and the upper trees that the 100 um bound adds (0.086 mW).

Attempts
--------

Each attempt is a layout of the top from run r27's sources and settings with the change named. Each was
judged by ``signoff run --only power,slack`` on its own output folder and by the project's clock slew check
(``scripts/clock_slew.tcl``, as ``make lp-clock-slew`` runs it) on that run's SS parasitics and netlist. Logic
power is sign-off's ``power_mw`` less the slices' 219.193 mW. The tool's settings were given in every stage
from global placement on, as ``tools/lp_top_layout.tcl`` now gives them; those that are not in the flow were
given by a hook outside the project.

.. list-table::
   :header-rows: 1

   * - Change from run r27
     - Worst clock pin at SS
     - Logic power
     - Setup at SS, hold
   * - A: none (the build repeats run r27's final DEF byte for byte)
     - 68.3 ps
     - 9.726 mW
     - +22.9 ps, +15.8 ps
   * - B: placement and repairs price power as well as area and time, at the tool's price of 1
     - 69.8 ps, a clock gate's clock pin
     - 9.643 mW
     - +13.5 ps, +13.5 ps
   * - C: the same at 2, with the price of time raised to 4 to match it
     - 82.8 ps, a leaf of the ``tck`` tree
     - 9.751 mW
     - +13.9 ps, +16.0 ps
   * - B with the tree's inner buffers BUFx4 and BUFx8 only
     - 101.8 ps
     - 9.739 mW
     - -9.3 ps, +14.2 ps
   * - B with the tree's inner buffers BUFx8 only
     - 97.0 ps, 13 pins over 70 ps: leaf inputs behind BUFx8 that drive up to 172 um
     - 9.598 mW
     - +28.3 ps, +4.1 ps
   * - B with the workload's activity at the ports priced too, from its dump
     - global routing over its tracks east of slice 5
     -
     -
   * - B with power recovered from all spare setup slack at global routing, 10 ps kept
     - 71.7 ps
     - 9.635 mW
     - +16.9 ps, +14.3 ps
   * - the last two together
     - 95.9 ps
     - 9.523 mW
     - +2.7 ps, +11.1 ps
   * - the tool's cures of nets that neighbours may throw turned off
     - 105.9 ps
     - 9.659 mW
     - +15.9 ps, +12.1 ps
   * - the same from global routing on, on run r27's placement and tree
     - 70.9 ps, the ``tck`` tree's root buffer
     - 9.636 mW (7,249 repair buffers)
     - +21.7 ps, +15.4 ps
   * - the same on B's placement and tree
     - 72.3 ps
     - 9.555 mW
     - +10.7 ps, +12.6 ps
   * - G: B with the cures turned off
     - 78.3 ps and 74.1 ps at two leaf inputs of one net, every other pin under 69 ps
     - 9.294 mW (2,648 repair buffers)
     - +46.7 ps, +16.3 ps
   * - G with an 80 um bound
     - 149.0 ps, a buffer of the ``tck`` tree
     - 9.739 mW
     - +31.2 ps, +14.3 ps
   * - G's placement with BUFx16f among the tree's buffers
     - 68.7 ps
     - 9.459 mW
     - +30.3 ps, +16.9 ps
   * - G's placement with the split of slow tree nets (released)
     - 64.2 ps, a register's clock pin
     - 9.272 mW (2,576 repair buffers)
     - +43.0 ps, +11.6 ps
   * - the released settings with power recovered from spare slack at global routing, as above
     - 63.6 ps
     - 9.237 mW
     - +33.3 ps, +10.9 ps

Pricing power alone saved 0.08 mW but left 69.8 ps. Turning the cures off alone moved the placement, and its
tree drew 3.05 mW with 133 leaf buffers against 2.72 mW with 82 in G: the tree's draw follows the placement
of the registers, which the price of power has the placer line up for their clock. Turning the cures off only
after the tree kept run r27's tree, but only 2,853 of the 10,102 repair buffers went, since most come in
placement.

G's two slow pins hang on one net of the core clock's upper tree: a BUFx12f in the middle of the die, in the
channel between slices 3 and 4, drove six leaf buffers over 268 um of wire, three to its east and three to its
west, out to both edge strips, none over 100 um from it. The tree builder aims at the target at register pins alone, and
its distance bound is kept by each of the six wires, not by the net. On the placement's estimate after the
tree the net's loads read 62.5 to 103.3 ps, and no load of another tree net over 61.5 ps. Sizing its driver up
to BUFx16f took the estimate only from 103 to 97 ps, as the wire sets most of it. The flow now splits such nets
after the tree (``clock_net_split`` in ``flow/cna_top_lp.tcl``, ``flow/clock_trunk.tcl``): a copy of the
driver, fed from the driver's input, takes the loads on the slowest load's side of the driver and stands in
the driver's row halfway to them. In this layout it split that one net, three loads to each side, in one
round, and the loads' estimate then read at most 61.5 ps.

Recovering power from the released layout's spare setup slack at global routing gave 0.035 mW more, for 10
ps of setup slack, and left the goal missed by 0.037 mW; it is not in the flow.

The released layout therefore turns the cures off and prices power in every stage of the top
(``tools/lp_top_layout.tcl``), and splits slow tree nets. The trunk and the 100 um bound are as in run r27.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run r25
     - run r27
     - run r29
   * - slow-corner clock slew, every mode (``make lp-clock-slew``)
     - 108.9 ps
     - 68.3 ps
     - 64.2 ps at a register's clock pin; tree and trunk buffer inputs at most 54.7 ps
   * - setup at SS, hold at FF, worst mode
     - +6.8 ps, +18.6 ps
     - +22.9 ps, +15.8 ps
     - +43.0 ps, +11.6 ps
   * - flat timing, every mode (``make lp-flat-timing``)
     - +26.7 ps, +9.8 ps
     - +24.2 ps, +13.7 ps
     - +37.7 ps, +13.7 ps
   * - logic power (goal 9.2 mW)
     - 9.612 mW
     - 9.726 mW
     - 9.272 mW, listed
   * - clock tree and gates, flip-flops, hold, repair and port buffers, other (``make power-breakdown``)
     -
     - 2.820, 5.862, 0.039, 0.795, 0.209 mW
     - 2.755, 5.781, 0.036, 0.415, 0.284 mW
   * - cells, of them repair buffers
     -
     - 26,343, 10,102
     - 18,545, 2,576
   * - static drop at the workload
     -
     - 1.46 %
     - 1.46 %
   * - SLVT share, leakage at SS 100 C (``make power-leakage``)
     -
     - 7.8 %, 282.8 uW
     - 3.5 %, 95.5 uW
   * - scan wiring (``make lp-checks``)
     - 13.61 %
     - 13.11 %
     - 12.57 %, listed
   * - chains, shift, equivalence, X checks, BIST on the routed netlists, drop-in, enable proofs
     - pass
     - pass
     - pass

Other logic draws 0.075 mW more (0.284 against 0.209 mW), as the merges' gates and flip-flops now drive the
wires that the cures buffered, and the repair and port buffers 0.380 mW less. ``scan_out[71:8]`` meets the
tester's strobe by +156.5 ps at SS in shift and capture (run r27: +159.0 ps). In both test modes sign-off's
report gives setup +156.5 ps at SS and +513.7 ps at FF, and hold +45.7 ps at SS and +11.6 ps at FF.

Hold at FF is 4.2 ps under run r27's and 7.0 ps under run r25's +18.6 ps; it is met, by 11.6 ps, under
sign-off's bars. The worst hold end is a configuration feed of the top into a slice (``g_feed[2]`` into
``u_slice_2/cfg_decay_shift[3]``), and the flow's own worst hold, after a repair that keeps 20 ps of margin,
reads 16.3 ps on the same layout. Three layouts tried to buy the difference back, each judged as the attempts
above; in each the worst end at sign-off was again a feed into a slice:

.. list-table::
   :header-rows: 1

   * - Change from the released settings
     - Flow's worst hold
     - Sign-off's hold at FF
     - Logic power
   * - none (released)
     - +16.3 ps
     - +11.6 ps
     - 9.272 mW
   * - hold margin 25 ps in repair
     - +18.9 ps
     - +9.8 ps
     - 9.321 mW
   * - hold margin 28 ps in repair
     - +22.2 ps
     - +15.7 ps
     - 9.320 mW
   * - 10 ps more hold uncertainty at the slices' clock pins, in the flow's constraints alone
     - +9.3 ps, with the 10 ps counted
     - +8.6 ps
     - 9.283 mW

Without the added uncertainty, the flow's worst hold reads 4.7 to 9.1 ps more than sign-off's, and a larger
margin bought little and unevenly. None reached run r25's figure, so the released layout keeps the 20 ps
margin, and the gap is listed in the plan, section Risks.

``make lp-chain-description`` wrote the chain tables again from this layout, and ``make lp-checks`` then passed
every item but the listed scan wiring.

Not checked here
----------------

No release run was made, and the release bars were not applied. The hand-off views of release 1.4 were not
written again. Without the cures, a net of the top that runs over a slice or into one has no guard against
a glitch from its neighbours beyond what its driver gives: neither sign-off nor the project's checks analyse
noise, so that is not checked. The attempts' layouts were judged by sign-off's power and slack checks and the
clock slew check alone.
