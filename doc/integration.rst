Choiseul-CNA integration
========================

Choiseul-CNA is delivered as one hard block, ``cna_top``, in ASAP7, to be placed beside the receive MAC of
the NIC. Parsed headers enter on its west edge, echoes for the ACK generator and notifications for the
transmit scheduler leave on its east edge, and register access, test and the TAP are on its north edge. The
block contains eight hardened ``cna_slice`` blocks and 80 ``fakeregfile_128x64`` macros. Its ports,
formats, registers and resets are specified in the Choiseul-CNA interface. Release 1.0's levels passed the
sign-off command whole with the release bars in run r07, and release 1.1's top passed it whole in run r08;
the release runs are recorded with the runs. The items still open are listed at the end. The verdicts of
run r08 and of release 1.0's run::

    SIGNOFF PASS cna_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cna_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Outline and pins
----------------

The block is a rectangle of 138.024 x 538.920 um (74,384 um\ :sup:`2`, 3.90:1). The eight slices stand in one
column at a 64.8 um pitch, slice 0 at the south edge, each 120.528 x 56.16 um (208 rows) with 8.64 um
channels between them, a 5.184 um strip to their west and a 12.312 um strip to their east. The north band
above slice 7 is 29.16 um high. Pins stand on the block's boundary, on M4 and M6 on the west and east edges
and on M5 and M7 on the north edge, and the south edge has none. Positions below are those of the run r07
layout, measured from the block's south-west corner. The hand-off LEF gives every pin's shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span along the edge
   * - west
     - ``clk``
     - 252.7 um
   * - west
     - ``hdr_valid``, ``hdr_data``
     - 254.1 to 294.6 um
   * - west
     - ``rst_n``
     - 319.0 um
   * - east
     - ``echo_valid``, ``echo_data``
     - 221.3 to 313.7 um
   * - east
     - ``ntf_valid``, ``ntf_data``, ``ntf_ready``
     - 262.8 to 350.0 um
   * - north
     - AXI4-Lite, ``axi_aclk``, ``axi_rst_n``
     - 10.8 to 129.1 um (``axi_aclk`` at 21.5 um, ``axi_rst_n`` at 43.5 um)
   * - north
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - 116.6 to 126.6 um
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 8.1 to 130.0 um (``scan_out`` from 120.0 um)

The block routes its signals on M2 to M7 and its supply on every layer up to M9, and M8 and M9 straps cover
the whole outline. The abstract blocks every layer that the block uses over the whole outline, so no chip
wiring crosses it, and the chip's channels run around it.

Ports and budgets
-----------------

The ports are listed and specified in the Choiseul-CNA interface, section Top-level ports. The chip must meet
the budgets below outside the block, and the block meets its own part inside. Budgets on ``clk`` count from
the mean clock arrival of the block's registers on port paths, which is 300.3 ps at SS, 223.9 ps at TT and
181.6 ps at FF after the ``clk`` pin (run r07), so the chip's registers on these paths should be clocked at
that latency. The AXI ports count from ``axi_aclk`` at its pin. Every input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. The minimum delays outside are 0, so the chip's data
may change from the reference edge on, and the block's own sign-off meets hold against that. Flat timing of
run r07, with every slice's own netlist in place, meets it as well, by +3.7 ps at FF on the header inputs.
The functional interfaces' figures are those at speed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block
     - Left inside
   * - header in
     - ``hdr_valid``, ``hdr_data[47:0]``
     - ``clk``
     - 320 ps
     - 455 ps
   * - echo out
     - ``echo_valid``, ``echo_data[63:0]``
     - ``clk``
     - 360 ps
     - 415 ps
   * - notification out
     - ``ntf_valid``, ``ntf_data[127:0]``
     - ``clk``
     - 440 ps
     - 335 ps
   * - notification ready in
     - ``ntf_ready``
     - ``clk``
     - 440 ps
     - 335 ps
   * - AXI4-Lite, 106 ports
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - ``axi_aclk`` at its pin
     - 800 ps of 1.6 ns
     - 775 ps
   * - TAP
     - ``tms`` and ``tdi`` in, ``tdo`` and ``tdo_en`` out (launched on the falling edge)
     - ``tck``
     - 8 ns of 20 ns (40 %)
     - 12 ns in, and 2 ns out from the falling edge to the next rising edge, each less 25 ps
   * - scan and test
     - ``scan_in[71:0]``, ``scan_en`` and ``test_mode`` in, ``scan_out[7:0]`` out
     - ``clk``
     - 4 ns of 10 ns (40 %)
     - 6 ns less 25 ps
   * - slice chains' scan out
     - ``scan_out[71:8]`` (launched on the falling edge)
     - ``clk``
     - 4 ns of 10 ns (40 %) before the rising edge
     - 1 ns from the falling edge less 25 ps, 500 ps of it in the slice

In shift and capture every other port has 40 % of the tester's 10 ns as well. The tester strobes all 72
``scan_out`` ports in one window before the rising edge of ``clk``. The ports of the slices' chains, 8 to 71,
are launched from the falling edge (Choiseul-CNA test, section Scan), so they have 1 ns inside the block.
Release 1.4 meets that budget. The tops of releases 1.0, 1.1.1, 1.2 and 1.3.1 are frozen as laid out and miss
it at SS, so on those releases the tester must strobe ``scan_out[71:8]`` in the window below, which ends
at the falling edge that follows the rising edge, before any of these pins changes. Pins 0 to 7 and every
other port keep the budget in the table. The tester strobes ``scan_out`` no earlier than the second rising
edge after ``scan_en`` rises.

.. list-table::
   :header-rows: 1

   * - Release
     - ``scan_out[71:8]`` at SS
     - Strobe window for ``scan_out[71:8]``
   * - 1.0, 1.1.1
     - 636 ps late at a 4 ns budget outside (117 ps at TT) (run r25)
     - from 3.3 ns before the rising edge to the next falling edge
   * - 1.2, 1.3.1
     - 381 ps and 380 ps late (run r25)
     - from 3.6 ns before the rising edge to the next falling edge
   * - 1.4
     - met, +174.9 ps (run r31)
     - from 4 ns before the rising edge to the next falling edge

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - ``clk``
     - in, west
     - 0.8 ns at speed, 10 ns in shift and capture
     - the core, the slices and the BIST engines, with 25 ps setup and 8 ps hold uncertainty
   * - ``axi_aclk``
     - out, north
     - 1.6 ns (``clk`` divided by two), and ``clk`` itself in shift and capture
     - the AXI master outside, which must run on this clock
   * - ``tck``
     - in, north
     - 20 ns
     - the TAP, asynchronous to ``clk``

``axi_aclk`` is forwarded from the branch that clocks the block's AXI registers. Its phase against ``clk``
depends on which reset is released first, and it stops only while both ``rst_n`` and ``axi_rst_n`` are
asserted. The block's AXI ports are timed against its arrival at the pin, so the chip must clock the AXI
master from this pin and not from a divider of its own.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time, because each enters a
synchronizer. ``trst_n`` resets the TAP directly and must be released with ``tms`` high, so that the TAP
stays in Test-Logic-Reset whichever ``tck`` edge meets the release. What each reset clears is given in the
Choiseul-CNA interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Active
     - Least length
   * - ``rst_n``
     - west
     - low
     - 16 ``clk`` cycles
   * - ``axi_rst_n``
     - north
     - low
     - 16 ``clk`` cycles
   * - ``trst_n``
     - north
     - low
     - one ``tck`` cycle

Power
-----

The block has one supply, VDD, and ground, VSS, with no power switching. It is timed at SS (0.63 V,
100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), and its power and drop are taken at TT. The top's grid has
M7 straps 0.544 um wide on a 10.8 um pitch, joined to every slice's M6 straps, and M8 and M9 straps 2.0 um
wide on a 6.48 um pitch over the whole outline, M9 vertical. The supply enters only at the bumps, on M9.
The block draws 237.7 mW at the workload (run r07), each slice 28.45 mW and the top's own cells 10.1 mW,
with each regfile at the specification's estimated 2.0 mW. The basis is given in the Choiseul-CNA test,
section Static drop.

Bumps
-----

The block takes 33 bumps of 16 um on a 50 um pitch from its south-west corner, VDD and VSS alternating as a
checkerboard (17 VDD and 16 VSS), so that each rail's nearest own bump is 71 um away. Each bump's pad lands on
every M9 strap of its own net beneath it, two or three of them. Sign-off feeds each of those straps at points
2 um apart along the pad, 459 points on VDD and 378 on VSS, which ``scripts/bump_sources.py`` generates into
``signoff/cna_top.shared.toml`` from the routed top's DEF. Bump centres, in um:

.. list-table::
   :header-rows: 1

   * - y
     - x = 25
     - x = 75
     - x = 125
     - Over
   * - 525
     - VDD
     - VSS
     - VDD
     - north band
   * - 475
     - VSS
     - VDD
     - VSS
     - slice 7
   * - 425
     - VDD
     - VSS
     - VDD
     - slice 6
   * - 375
     - VSS
     - VDD
     - VSS
     - slice 5
   * - 325
     - VDD
     - VSS
     - VDD
     - slice 5
   * - 275
     - VSS
     - VDD
     - VSS
     - slice 4
   * - 225
     - VDD
     - VSS
     - VDD
     - slice 3
   * - 175
     - VSS
     - VDD
     - VSS
     - slice 2
   * - 125
     - VDD
     - VSS
     - VDD
     - channel between slices 1 and 2
   * - 75
     - VSS
     - VDD
     - VSS
     - slice 1
   * - 25
     - VDD
     - VSS
     - VDD
     - slice 0

Drop budget
~~~~~~~~~~~

The specification allows 3 % static drop on each rail at 1.25 times the workload's power, counted from the
bumps. The block's own drop at that power is 1.25 times the sum of the top's and a slice's drop at the
workload's power, and the chip's supply to the bumps may drop the rest:

    chip's share = 3 % - 1.25 x (top's drop + slice's drop)

At the block's own shares (2.0 % and 0.4 %) the block would take the whole 3 %. The drops of run r07, with
the regfiles at 2.0 mW, leave the chip a share on each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Slice
     - Block at 1.25 times
     - Chip's share
   * - VDD
     - 1.510 %
     - 0.234 %
     - 2.18 %
     - 0.82 %
   * - VSS
     - 1.519 %
     - 0.227 %
     - 2.18 %
     - 0.82 %

For information, at run r05's drops with the regfiles at the kit's Liberty power (6.94 % and 6.68 % at the
top, 0.26 % in a slice) the block took 9.0 % on VDD and 8.7 % on VSS and left nothing. The chip's share
holds only while each regfile draws no more than the estimated 2.0 mW.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - In test
   * - ``test_mode``
     - 1 in shift and capture, where it clocks the AXI registers from ``clk``, and 0 in functional use and
       BIST
   * - ``scan_en``
     - 1 to shift, free in capture, 0 in functional use and BIST
   * - ``scan_in``, ``scan_out``
     - 72 chains at 100 MHz: 0 to 7 the top's own (511 or 512 flops), 8 + 8 *s* + *c* chain *c* of slice *s*
       (462 or 463 flops)
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - IEEE 1149.1 TAP, IDCODE 0x1CA0_0001, the memory BIST's request and status

The TAP's IDCODE has a zero manufacturer field, which the chip sets. The chains, their lockup latches and
their timing, and the BIST's instructions, registers, run length and test sequence are given in the
Choiseul-CNA test, sections Scan and Memory BIST. Every chain's cells, lockup latches and port
wiring are listed in Scan chains of cna_top and Scan chains of cna_slice, together with a DEF SCANCHAINS
description of each level for the chip's test tools.

Release 1.1
-----------

Release 1.1 is release 1.0 with one register added at the top. ``NTF_STALL_COUNT`` at 0x03C counts the
``clk`` edges at which the block offers a notification that the transmit scheduler does not take, and
``ID`` reads 0x434E_0101. Offsets from 0x040 up answer ``SLVERR`` as before, and 0x03C now answers ``OKAY``.
Ports, pins, outline, placement of every release 1.0 cell, echo latency, throughput, the slices and the
modes are unchanged, so the LEF and the pin map stand. The hand-off views are the ECO's top with release
1.0's slice, and their manifest names the release. The top's Liberty, SPEF,
netlists and GDS change, and so do the ``func`` and ``bist`` constraints, which now hold no path into the
first flop of each of the top's chains. The scan chains of the top are four or five flops longer, as
``doc/chains`` gives them.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the TAP's reset by ``tms`` mended. In releases 1.0 to 1.3 the instruction
and ``BIST_CTRL`` were cleared one ``tck`` edge after Test-Logic-Reset was entered, so a reset by ``tms``
with ``tck`` then stopped left a BIST run going to its end. In release 1.1.1 they clear at the edge that
enters Test-Logic-Reset, as the Choiseul-CNA interface gives in section Test access port. The change is made
by the same ECO on release 1.0's top as release 1.1, with 12 more cells, so the ports, pins, outline,
placement of every release 1.0 cell, registers, ``ID`` (0x434E_0101) and modes are release 1.1's, and so are
the LEF and the pin map. The hand-off views (``make handoff``) and their manifest name release 1.1.1, and
release 1.1.1 replaces release 1.1, whose layout is built at commit e71ace1.

Release 1.2
-----------

Release 1.2 is the 1.333 GHz speed grade of release 1.1. Its RTL, ports, registers, formats, modes and echo
latency are release 1.1's, and ``ID`` reads 0x434E_0101 as there. Both levels were implemented again at a
0.75 ns core clock, with spare cells, so the chip takes every view of the grade from the grade's own hand-off
(``make handoff-1333``), the LEF included. The verdicts of run r12::

    SIGNOFF OPEN cna_slice_1333 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN cna_top_1333 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

The open items rest on one run of the locked bench that fails at 0.75 ns, as the Choiseul-CNA test gives in
section The 1.333 GHz grade, and on the top's scan wiring, listed as in release 1.1.

``clk`` runs at 0.75 ns at speed, and ``axi_aclk`` at 1.5 ns. The budgets outside the block are release
1.1's in ps, so the block's part is 50 ps shorter.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Left inside
   * - header in
     - 320 ps
     - 405 ps
   * - echo out
     - 360 ps
     - 365 ps
   * - notification out, notification ready in
     - 440 ps
     - 285 ps
   * - AXI4-Lite
     - 800 ps of 1.5 ns, against ``axi_aclk`` at its pin
     - 675 ps
   * - TAP, scan and test
     - 40 % of the period, as in release 1.1
     - 60 % less 25 ps

Budgets on ``clk`` count from the mean clock arrival of the block's registers on port paths, as in release
1.1. The grade's constraints in its hand-off name the register whose clock pin stands for that arrival, and
sign-off gives the top's registers a mean clock latency of 531 ps at SS (run r12). Flat timing, with every
slice's own netlist in place, meets setup by +17.2 ps at SS and hold by +14.2 ps at FF in every mode.

The time base counts cycles, so at the reset value of ``TICK_DIV`` a tick is 93.75 ns instead of 100 ns, and
notification intervals and decay run 6.7 % faster in real time than in release 1.1. No value gives 100 ns
exactly, and 132 gives 99.75 ns.

Release 1.3 changes the grade's ``ID`` to 0x434E_0103 and the reset value of ``TICK_DIV`` to 132, so that
software can tell the grade from the 1.25 GHz part and the reset tick is 133 cycles, 99.75 ns, with the 16-bit
time wrapping in 6.5 ms. Release 1.3.1 adds the TAP's reset mend of release 1.1.1 and replaces release 1.3,
whose layout is built at commit e71ace1. Both changes are made in the metal layers of the grade's top alone,
with its spare cells, and the ports, pins, cells and slices stay those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Release
     - Core clock
     - ``ID``
     - ``TICK_DIV`` at reset
     - Tick at reset
   * - 1.0
     - 1.25 GHz
     - 0x434E_0100
     - 124
     - 100 ns
   * - 1.1, 1.1.1
     - 1.25 GHz
     - 0x434E_0101
     - 124
     - 100 ns
   * - 1.2, 1.2.1
     - 1.333 GHz
     - 0x434E_0101
     - 124
     - 93.75 ns
   * - 1.3, 1.3.1
     - 1.333 GHz
     - 0x434E_0103
     - 132
     - 99.75 ns
   * - 1.4
     - 1.25 GHz
     - 0x434E_0104
     - 124
     - 100 ns

The block draws 241.9 mW at the grade's workload, each slice 28.9 mW and the top's own cells 10.9 mW, with
each regfile at the estimated 2.0 mW. The drop is 1.54 % at the top and 0.21 % in a slice at the workload's
power, which leaves the chip 0.81 % of the 3 % at 1.25 times that power, counted as under Drop budget.

Release 1.4
-----------

Release 1.4 is release 1.1's function implemented again at both levels for less power, and replaces release
1.1 in place. The ports, pin places and pin order, the outline, the slices' places and orientations, the
power grid's straps and pins, the clocks, modes, constraints and port budgets are release 1.1's, so a chip
that integrates release 1.1 takes release 1.4 with no change to its floorplan, budgets or software. ``make
lp-dropin`` compares the pins, outline, macros and grid of both levels with release 1.1's routed DEFs. Every
register behaves as in release 1.1, and ``ID`` reads 0x434E_0104. The scan chains are those of a new
placement, described in ``doc/chains/cna_top_lp.scandef`` and ``doc/chains/cna_slice_lp.scandef``.

Release 1.4 gates the clocks of registers that hold their value for most of the workload, so its power falls
and its clock arrivals differ from release 1.1's inside the block; its timing views are its own. It carries
the TAP's reset mend of release 1.1.1, and its top meets the slices' scan output budget, so the tester
strobes all 72 ``scan_out`` ports in the budget's window. Its top is laid out without the place-and-route
tool's cures of nets that switching neighbours may throw: the top's nets over and into the slices carry no
buffers for sharper edges, and no noise analysis was made of them, by sign-off or by the project (the
Choiseul-CNA plan, section The cures of the place-and-route tool).

The block draws 228.2 mW at the workload, against release 1.1's 237.8 mW: each slice 27.4 mW and the top's
own cells 9.0 mW, with each regfile at the estimated 2.0 mW (run r31). The drop is 1.46 % at the top and
0.24 % in a slice at the workload's power, which leaves the chip 0.88 % of the 3 % at 1.25 times that power,
counted as under Drop budget. Every port budget, clock and mode is release 1.1's, and the timing views are
those of release 1.4's layout (``make handoff-1.4``).

Hand-off views
--------------

``make handoff`` writes the views of release 1.1.1, its top and release 1.0's slice, into
``build/eco/handoff/cna_top/`` and ``build/eco/handoff/cna_slice/``, and a manifest of them, which names the
release, into ``build/eco/handoff/``. ``make handoff-1.0`` writes release 1.0's into ``build/handoff/``, and
``make handoff-1333`` writes release 1.2's into ``build/g1333/handoff/``, ``make handoff-1.3.1`` release 1.3.1's
into ``build/eco13/handoff/`` and ``make handoff-1.4`` release 1.4's into ``build/lp/handoff/``, with the same
files and a manifest that names the release. The manifest lists 28 files, 14 for each level. The chip uses the
views of ``cna_top``, and the slice's serve checks inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
     - Rests on the regfile's typical-only model
   * - GDS
     - ``cna_top.gds``
     - the routed layout merged with the kit's cells and the slices' own GDS
     - no, but the regfile has no layout in the kit. Its 80 instances are empty cells that the chip fills
       with the regfile's layout, and DRC and LVS treat them as black boxes.
   * - LEF
     - ``cna_top.lef``
     - abstract with the pins and the blocked layers
     - no
   * - Liberty
     - ``cna_top_ss.lib``, ``_tt``, ``_ff``
     - the routed block's timing view at each corner, from its own parasitics
     - yes. No port arc passes through a regfile, but the block's timing inside, to and from every
       regfile, was closed against the regfile's typical view derated by 10 %, an estimate
   * - netlist with physical cells
     - ``cna_top_physical.v``
     - every cell, with taps, fill and decaps, for LVS
     - no
   * - netlist without physical cells
     - ``cna_top.v``
     - the logic, for simulation and equivalence
     - no
   * - SPEF
     - ``cna_top_ss.spef``, ``_tt``, ``_ff``
     - the routed block's parasitics at each corner
     - no
   * - SDC
     - ``cna_top_func.sdc``, ``_bist``, ``_shift``, ``_capture``
     - each mode's constraints with every value resolved on the built clock tree, at the slow corner
     - no
   * - manifest
     - ``manifest.txt``
     - every view's size and SHA-256 sum, written only once every view is present and every SDC resolved
     - no

The power and drop figures rest on the regfile's estimated 2.0 mW, and all timing to and from the regfiles
on its typical view, so they are estimates until the regfile has views of its own at each corner.

Open items
----------

The sign-off command passes every check of every slice and of release 1.4's top (run r31), and every check
but slack at the four frozen tops, where ``scan_out[71:8]`` misses the tester's strobe at SS as the table
under Ports and budgets gives (run r25). The project's own checks on the routed levels (floorplan,
chains, shift, equivalence, reset, scan wiring, SLVT share, aspect ratio, channels, chain descriptions, the
scan select proof, the gate-level BIST and flat timing) each print a keyed item, and ``signoff/pending``,
which is the reference, lists the items that stay open:

.. list-table::
   :header-rows: 1

   * - Items
     - Levels
     - State
   * - ``slack:output_setup`` in ``shift`` and ``capture``, and flat timing in those modes at SS
     - the tops of releases 1.0, 1.1.1, 1.2 and 1.3.1
     - ``scan_out[71:8]`` late at SS by 636 ps, 636 ps, 381 ps and 380 ps (and by 117 ps at TT in releases 1.0
       and 1.1.1). A slice chain leaves its lockup latch at the falling edge, and the top's wiring from slice 0
       to the north ports takes 1.26 ns of the 1 ns. The layouts are frozen as released, so the tester uses
       the strobe windows given under Ports and budgets.
   * - ``scan_wiring``
     - every top
     - 12.56 % to 13.45 % of the routed wire against 4 %. The 64 scan input feeds run from the north ports down
       the outline to the slices, 17.8 mm or 5.5 % alone, because no functional wire runs from the north band
       to one slice, so no arrangement that keeps 72 independent chains at the boundary meets the target.
