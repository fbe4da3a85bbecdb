r16: the grade's metal-only ECO (release 1.3), routes and a first sign-off run
==============================================================================

Release 1.3 changes the grade's ``ID`` to 0x434E_0103 and the reset value of ``TICK_DIV`` to 132 by a
metal-only ECO on the grade's routed top. These runs were made in the project's checkout on the layouts of
run r13, before release 1.2.1's release run. The route of the change is not closed.

Change tables
-------------

The first table (7 spare cells, 17 rewired gates) swapped the existing gates of bits 3 and 7 and moved the
core copies' D pins. Seven of the nets that it makes gain or lose a pin had start wires on M5 to M7
(``_06926_``, ``_14780_`` to ``_14782_``, ``_14784_``, ``net4532`` and ``net5618``), so their removal would
change those masks. The committed table (11 spare cells, 11 rewired gates) leaves every flip-flop's D net and
those seven nets as they are and drives the old gates as inverters or buffers of new terms; all 25 existing
nets that it touches lie on M1 to M4 (``make eco13-reach``). ``make eco13-gates-check`` passes it: each of the
eleven target registers equals the new synthesis over every value of its leaves.

Routes
------

Every route held all other wires as special wiring and routed only the touched nets.

.. list-table::
   :header-rows: 1

   * - Table and layers
     - Nets routed
     - Router
     - Worst setup of the eleven D pins
   * - first, M2 to M4
     - 38, 7 of them with start wires on M5 to M7
     - 1 short on M3 at (0.22, 454.0) um after three calls
     - not reached
   * - committed, M2 to M4
     - 36, none above M4
     - 1 short on M3 at (0.12, 454.1) um, ``_07313_`` and ``eco13_core_tick_div_7``
     - +18.6 ps (``core_tick_div[5]``), with the short
   * - committed, M2 to M5, M2 to M6, M2 to M7
     - 36
     - 1 or 2 shorts at the same place
     - not reached
   * - committed, ``-spread_off_track``
     - 36
     - 1 short at the same place
     - not reached
   * - groups 12 and 13, M2 to M4
     - 38
     - clean
     - -151.4 ps (``core_tick_div[3]``)

The short lies where the 5.2 um strip west of slice 7 opens to the south. Slice 7's abstract blocks M1 to M6
over x 5.2 to 125.7 um and y 453.6 to 509.8 um, and spare group 32 stands in that strip, so the three new
nets of bit 7 between group 32 and the registers in the channel south of the slice must pass an entry with
room for about two. Group 13, 92 um along the channel, avoids the strip but costs 150 to 400 ps a bit.

Sign-off of the change with its short
-------------------------------------

``signoff run signoff/cna_top_1333_eco.toml`` on the committed table's layout with the short joined in, at
6 cores; it was stopped after 23 minutes to leave the machine to release 1.2.1's release run, before drc,
mutants, goals, levels and record had run.

::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  lvs          6 of 7 items passed: 1 shorts: _07313_ to eco13_core_tick_div_7
    PASS  slack        84 of 84 items passed
    FAIL  electrical   13 of 25 items passed: slew, worst _16990_/B1 0.777 ns (at most 0.32), spare_32_mux2/Y 0.6292 ns
    PASS  bench        16 of 16 items passed
    FAIL  routing      4 of 6 items passed: Short on M3 at 0.117 454.107 um
    PASS  gatesim      24 of 24 items passed

Every cell, its place and the fill are those of the grade's top, and V4 to M9 are held (frozen). Setup and
hold meet in all four modes at SS, TT and FF: +8.8 ps setup at SS in ``func`` and ``bist`` and +15.4 ps hold
at FF, against +8.7 ps and +15.3 ps before the change; ``rdata_q[1]`` has +220.9 ps. The DEF differs from the
start in 36 nets only. The slew miss is the same bit-7 net through the strip, driven by ``spare_32_mux2``
(AO22x1). The project's checks under the level's name (``make eco13-checks``) pass but scan wiring (13.41 %)
and flat timing, which needs a whole sign-off run (see the Choiseul-CNA test, section Release 1.3).

Next: a table that keeps bit 7's terms south of the strip, from group 12 and the gates that the change
frees, or that sends a single net of bit 7 into it.
