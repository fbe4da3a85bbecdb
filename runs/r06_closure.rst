r06: closure of both levels
===========================

Both levels were rebuilt on the layouts of commit f7c3fd1 and run whole through the sign-off command: the
slice gave ``SIGNOFF PASS cna_slice: 28 passed`` and the top ``SIGNOFF PASS cna_top: 29 passed``, each with
its figures recorded into ``runs/signoff.csv``. Flat timing and the project's own checks ran on the same
layouts. Each class of r05's open items is taken below with its cause, its fix and the figures before and
after. One stays open: the top's scan wiring.

Regfile power and the top's drop
--------------------------------

In r05 each regfile counted about 8.9 mW, because the sign-off command adds ``power.macro_mw`` to the power
that the kit's regfile Liberty gives itself. The specification takes 2.0 mW a macro. Sign-off now reads a copy
of the kit's view with its internal power groups and cell leakage removed (``make regfile-view``, written
into the build folder from the installed kit file by ``scripts/regfile_view.py``), so each regfile counts
exactly 2.0 mW.

The top grid was then sized for the right power, and the feed of its bumps was corrected: a bump's 16 um pad
joins every M9 stripe of its net under it, so each such stripe is fed at points 2 um apart along the pad
(837 points), where r05 fed three points of one stripe. The drop accrues at the slices' supply pins, where
the sign-off analysis draws each slice's current (worst at ``u_slice_0``, the south edge, farthest from a
full ring of bumps), and no strengthening of M7 to M9 was needed to meet the share.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05, kit regfile power
     - r06, 2.0 mW a regfile
   * - slice power
     - 96.9 mW
     - 28.5 mW
   * - top power, slices included
     - 785 mW
     - 237.7 mW
   * - slice drop VDD / VSS (limit 0.4 %)
     - 0.26 / 0.26 %
     - 0.23 / 0.23 %
   * - top drop VDD / VSS (limit 2.0 %)
     - 6.94 / 6.68 %
     - 1.51 / 1.52 %

::

    ir drop/VDD 1.5104 % (at most 2), 10.6 mV at u_slice_0 (65.448, 28.697)
    ir drop/VSS 1.5191 % (at most 2), 10.6 mV at u_slice_0 (65.448, 28.269)

The slice's drop with the kit's power tables (r05) is given for information; the r06 figures are the
signed ones. The drop maps are ``doc/img/cna_slice_drop.png`` and ``doc/img/cna_top_drop.png``
(``make drop-maps``).

DRC in the top's GDS
--------------------

The regfile's M4 supply pins are 96 nm tall and have no layout, so the M4-M5 via pads that pdngen drew to
fill them were 96 nm tall, an even multiple of M4's 24 nm width step, and broke M4.W.3 once the slice's GDS
was merged into the top's (5,790 markers in r05). One row of cuts alone kept the 96 nm pad, so the power grid
script now cuts the generated vias' lower pads to 72 nm (``pdn_via_pad``). The top's drc check passed whole::

    PASS  drc          3 of 3 items passed, 2613 s

Slice utilization
-----------------

The slice placed at 64.1 % of its core less the macros at 204 rows (r05). The placed area moves with the
outline: 206 rows placed 2,477 um\ :sup:`2` at 63.6 %, and 208 rows (56.16 um) place 2,455 um\ :sup:`2` at
61.4 %. The die is 6,769 um\ :sup:`2` against the goal of 6,800, and the channels between slices became
8.64 um at the same 64.8 um pitch.

Scan wiring
-----------

Scan wiring now counts the wire that carries scan data, with the scan-enable and test-mode trees beside it
(doc/plan.rst, Test; third review). On r05's layout that gave the slice 1.36 % and the top 14.40 %. The
slices' scan outputs then moved onto their BIST fail wires in shift, with the select in the feed registers
and the port gates in the RTL. The scan inputs keep their feeds, because configuration reaches all eight
slices on one shared bus and no other functional wire runs from the north band to one slice alone.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top scan wiring
     - What limited it
   * - outputs on the fail wires, gates where the placer put them
     - 14.25 %
     - the output gates stood mid-die, so the wire from each to its north port was scan wiring
   * - gates at their ports
     - 13.07 %
     - the buffered fail wire forked toward the port near the slice (the script first counted the part
       before the fork as scan wiring too, 14.49 %, and was corrected)
   * - output gates beside the controller's fail registers
     - 12.91 %
     - the placer puts those registers mid-die, so 12.5 mm from there to the ports stay scan wiring
   * - the BIST controller held in the north band
     - none
     - global routing failed with congestion in the strips beside slices 4 to 6

The best figure is the third: 41.6 mm of 322 mm, of which the 64 input feeds are 17.8 mm (5.5 %) alone, so
the top cannot meet 4 % with its scan ports on the north edge of a 4:1 outline. The slice is at 1.35 %, with
its scan-enable tree (3.5 %) reported beside it. ``scan_wiring/cna_top`` stays on the pending list.

The change first failed timing at the top: the mapped select kept a consensus term through which the
slice's scan output stayed timed at 0.8 ns, and the fail register reached the scan port in shift::

    fail setup/func/SS: -0.44101 ns (at least 0), u_slice_0/scan_out[3] to u_bist_ctrl.slice_fail_q[3]$_DFF_P_/D
    fail output_setup/shift/SS: -0.20948 ns (at least 0), g_feed[0].u_feed.bist_fail_q[7]$_DFF_P_/QN to scan_out[15]

The select is now built from kit cells (``cna_scan_select``), which case analysis cuts in every mode, and the
path from the fail registers to the slice chains' ports, left only in capture, is a false path that
``make scan-select-proof`` proves.

Mutants
-------

Slice mutant 107 (the BIST run ends a cycle sooner), top mutant 8 (reads one ``clk`` cycle later) and top
mutant 109 (``prep_valid`` resets to 1) each got a test: the interface now states a run's length (done 805
cycles after the start) and the read timing, and the bench asserts them, with exact counter values and a
pending entry held across a core reset. Mutants: slice 29 of 30 (95 % of control), top 30 of 30 (80 % of
control). Slice 15 and 102 and top 90, 97, 102 and 103 were read as having no effect at the ports (r05).

TAP
---

A Capture-DR of ``BIST_STATUS`` on the ``tck`` edge at which the synchronized done first rose read done over
an empty fail map, found by an RTL simulation of the TAP alone. Done now reads as set only with the map.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, worst
   * - slice
     - +37.5 ps
     - +9.5 ps (shift FF, ``scan_in[2]``)
   * - top
     - +22.6 ps
     - +4.4 ps (func FF, ``hdr_data[19]``)

The slice keeps 16 ps of hold margin in the flow, because flat timing reads hold inside it 4 to 6 ps worse
than its own run, which gave 6.6 ps at 10 ps.

Flat timing
-----------

Flat timing across the hierarchy met setup in every mode (func and bist +37.5 ps at SS), but missed hold at
FF by 3.7 ps on 14 header inputs::

    func FF 179.1 0.0 0 -3.7 -13.1 14
    -3.7  clk/clk      hdr_data[19]                                               u_steer.data_q[19]$_DFFE_PP_/D

These are the top's own port paths. Flat timing counts the port budgets from the mean arrival of every
register, the slices' 29,584 among them (175.1 ps at FF), which lies 7 ps before the top's own registers'
mean that the top's sign-off run uses, so the 4.4 ps of that run became -3.7. The top now keeps 20 ps of hold
margin in the flow, for 32 um\ :sup:`2` of hold buffers; the closing run times it.

Project checks
--------------

All 72 chains trace and shift on the routed netlists (12,403 bits), the four-state reset checks pass at both
levels, the equivalence tool proves both levels' routed netlists equal to the RTL with only ``scan_en``
held, the gate-level BIST through the TAP passes on both routed netlists together and names all twelve
planted macros, and the SLVT share (slice 8.2 %, top 5.7 %), aspect ratio (3.90:1) and channels (8.64 um)
pass. ``PROJECT CHECKS PASS: 47 items from 21 checks, 46 passed, 1 open on the pending list, 0 failed`` before
the gate-level BIST item was added.

Not run in r06: the hand-off views and the release bars, which the closing run takes.
