r03: outline for a 4:1 die, scan ports gated, slice routed
==========================================================

The slice was narrowed so that the die comes to 4:1. With ten upright macros in one row as five
pin-facing pairs, the slice is 120.5 x 55.1 um (204 rows): 2,809 um\ :sup:`2` of macros and
3,829 um\ :sup:`2` of free area, which the 2,022 um\ :sup:`2` of scan-swapped cells, grown by 15 % for the
tree and repair, fill to 61 %. The pin channels are 7.0 um between macro edges and the backs of a pair stand
0.44 um apart. The slice pitch in the die is 64.8 um (15 x 4.32 um, so rows and M4 tracks of both levels
line up), which gives channels of 9.7 um. The die is 133.8 x 538.9 um, 4.03:1.

Every chain's head and tail is now gated by ``scan_en`` (an AND2 beside each scan port, after the slice's
lockup latch), and the top gates the 128 feeds at its ports. With ``scan_en`` held low at speed the scan
ports carry nothing, so no path to or from them is timed at 0.8 ns, and the long feeds stay quiet in
functional operation.

Results:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - slice
     - placed, func and bist
     - +36.8
     - 0
     -
   * - slice
     - after the clock tree
     - +13.7
     - 0
     - +10.0
   * - slice
     - routed and extracted
     - +12.5
     - 0
     - +6.8
   * - top
     - placed, func and bist
     - +87.2
     - 0
     -
   * - top
     - after the clock tree
     - -380
     - -47,142
     - -728

The slice routed with no overflow, no router violation and no antenna violation, with signal wiring only up
to M6. In capture mode both levels still failed on the new path from ``scan_en`` through a chain's output
gate to ``scan_out`` (-4.4 ns at the slice, -6.2 ns at the top); the tester strobes ``scan_out`` only from
the second edge after ``scan_en`` rises, so that path now carries a two-cycle setup multicycle.

The top failed twice. The tree builder did not delay the top's registers to the slices' clock latency
(about 50 ps against 270 ps), which gave 160 to 220 ps of skew across every slice boundary. Global routing
overflowed in the east strip beside ``u_slice_5``, where 944 nets must cross into the 8 um strip against 648
tracks::

    [WARNING GRT-1285] 944 nets must cross the edge of the area from (124.8, 324.3) to (133.8, 378.5) um,
    but at these settings the router counts 648 tracks across it

The slice's abstract also carried its M6 power pins only as short stubs at its edges, so the top's grid
could not join them, and the early drop run of the top (4.6 % on VDD and 4.7 % on VSS at 239 mW) is not a
valid figure.
