r11: the 1.333 GHz grade, first placements
==========================================

Run r11 is the first build of release 1.2's grade at both levels (``make grade``), before the spare cells
and then with them. The slice closed at its first attempt. The top took seven placements, six of which held
the echo merge registers in placement regions and failed global routing.

Slice
-----

Synthesis at 0.75 ns gave 13,742 cells, against the release's 13,398 at 0.8 ns. Placed timing at the slow
corner, with scan flops, clock gates, OCV and uncertainty in, was +23.1 ps against the release's +24.3 ps
at 0.8 ns, so the slice went on to detailed routing with the release's settings. Routed, its flow read
+23.4 ps setup and +15.9 ps hold without spare cells, and sign-off's whole run gave +30.5 ps and +15.4 ps.
With the 20 spare groups the flow read +19.7 ps and +12.3 ps, and the router left no violation.

.. list-table::
   :header-rows: 1

   * - Threshold (placed)
     - Release at 0.8 ns
     - Grade at 0.75 ns
   * - RVT
     - 72.1 %
     - 70.2 %
   * - LVT
     - 17.5 %
     - 16.8 %
   * - SLVT
     - 10.3 %
     - 13.0 %

Top: the merge registers in regions
-----------------------------------

The plan placed each half's echo merge registers beside the middle two slices of their half (review
finding G1), so that the far slice's echo runs about 100 um instead of 230 um. ``place_global`` held them
there by placement regions (odb regions and groups, which the placer keeps its cells inside). Every
variant crowded the east strip, the 12.3 um column beside the slices' pins that carries the echo and
notification buses, past what global routing could take:

.. list-table::
   :header-rows: 1

   * - Variant
     - Global route
   * - both halves' echo registers and notification stages, their input logic and the output stages, each in a region between the middles of two slices
     - overflow 68,732 after repair at global route, up to 1,374 % at (123.1, 330.6) um; 2,387 nets had to cross an area of the strip beside slice 4 with 1,389 tracks, and repair added 12,642 buffers
   * - registers alone, no output region
     - stopped at the first route, 538 % at (123.1, 348.8) um, 1,260 nets across 1,046 tracks
   * - regions over the whole height of both slices, placement driven by congestion too
     - stopped at the first route, 497 % at (123.1, 324.9) um, 1,529 nets across 1,403 tracks
   * - as before, with the registers' input logic
     - stopped at the first route, 146 % in the channel between slices 5 and 6, at (98.0, 378.5) um
   * - echo registers alone, with their input logic
     - routed at first (-99 ps), then repair added 15,322 buffers and the route had 613 % at (66.1, 388.7) um
   * - as before, with the spare cells and a global route adjustment of 0.15
     - stopped at the first route, 2,329 nets across 2,269 tracks beside slices 0 to 4

Counting the nets with pins on both sides of the crowded area showed the cause: the registers in a region
pulled their logic and the repair's buffer chains into the strip, so that each bus crossed the same rows of
the strip two or three times (396 nets between logic cells and buffers, 244 between buffers, 144 into the
north half's notification stage in the third variant).

Top: the release's placement
----------------------------

Placed as in the release, with no region, the top routed globally and the far slice's echo met:

.. list-table::
   :header-rows: 1

   * - Path at global route, slow corner
     - Release, 0.8 ns (final)
     - Grade, 0.75 ns, no region
   * - ``u_slice_7/echo_data`` to the half's merge register
     - +18.0 ps
     - +54.6 ps
   * - half's merge register to the echo output register
     -
     - +136.4 ps
   * - ``ntf_ready`` to the output stage's load enable
     -
     - +8.3 ps
   * - ``u_axi_regs.read_word_q`` to ``read_value_q``
     -
     - -37.7 ps

The review's estimate of a 32 ps miss on the echo spine took the release's path as it stood. At 0.75 ns the
placer put the north half's merge registers 15 um nearer the far slice (their mean at y = 299 um against
284 um) and the repair buffered the wire better: from ``u_slice_7/echo_data[11]`` the path spends 339 ps in
the slice's timing view (343 ps in the release) and 425 ps in the top's wire and two gates (493 ps), and the
register's clock arrives 15 ps later. The regions were taken out of the flow.

The worst path was the AXI read instead. ``read_word_q`` is on the divided clock, whose branch reaches its
registers at 587 ps, and ``read_value_q`` takes the read value at the next clk edge (``clk_phase``) with its
clock at 282 ps, so the path has 750 - 305 ps for nine cells. Two delay buffers ahead of the clock pins of
the 32 ``read_value_q`` registers (``clock_delays`` in ``flow/cna_top_1333.tcl``, four buffers on two
leaves) took it to -2.6 ps at global route, and the whole top to -1.2 ps with a TNS of -1.2 ps, so it went on
to detailed routing. The read value's own paths to ``rdata_q``, on the divided clock, keep over 500 ps.

A first try set the slices' latency that the top's tree waits for (``block_clock_latency``) to 134 and
78 ps, scaled from the grade slice's sign-off clock latency, which is 18 ps below the release slice's. The
top's registers then came 18 ps earlier and the AXI read missed by 79 ps after the tree, so the release's
152 and 88 ps stand; flat timing judges the result.
