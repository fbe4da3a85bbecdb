r23: sign-off of release 1.4's two levels, and the project's checks
===================================================================

Both levels were built by ``make lp`` in the project's checkout from the sources of commit b82c07e (the RTL
patch with the top's delay line, gates in the slice's FIFO, time counters, valid flags and configuration
copies and in the top's counters, TAP and delay line), and signed off one at a time with ``--record``. The
top routed clean after 11.7 minutes of detailed routing, and the repair stage found nothing to do. After this
run the top's global routing adjustment was raised to 0.35 (commit c6c5030, run r22), which changes the top's
layout; its figures below are those of the top before that change, and the changed top is signed off in the
release run.

Sign-off
--------

::

    SIGNOFF PASS cna_slice_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cna_top_lp (not signed off): 27 passed; failed: levels, goals; not applicable: frozen,
      antenna, rebuilt, faults, record
    FAIL  levels  fail cna_slice: build/signoff/cna_slice_lp/report.json says PASS, but changed since:
      build/lp/src/rtl/cna_config_pipe.sv, build/lp/src/rtl/cna_top.sv
    FAIL  goals   fail logic_power_mw: 9.7292 (at most 9.2)

The slice's run took 23 minutes and the top's 40, with 8 jobs. The top's level check failed because the
slice's run was made before the delay line's change reached the top's sources, which the slice's bench
reads; the slice's own sources and layout did not change. The slice's run is to be made again before the
top's, as ``make signoff`` does. The top's goal is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cna_slice_lp``
     - ``cna_top_lp``
   * - logic power, goal
     - 7.386 mW, 7.6
     - 9.729 mW, 9.2
   * - power with the macros
     - 27.399 mW
     - 228.922 mW
   * - clock, sequential, combinational
     - 2.491, 4.464, 0.431 mW
     - 2.907, 5.752, 1.071 mW
   * - setup at SS, hold at FF
     - +37.7 ps, +12.1 ps
     - +17.8 ps, +11.1 ps
   * - clock latency, skew
     - 177 ps, 16 ps
     - 534 ps, 163 ps
   * - static drop
     - 0.24 %
     - 1.81 %
   * - cells placed, synthesized
     - 15,671, 13,212
     - 26,075, 14,423
   * - echo latency, throughput
     - 11 cycles, 1000 a kcycle
     - 11 cycles, 1000 a kcycle

By group (``make power-breakdown``), the slice's flip-flops fell from 5.608 to 4.456 mW: the valid flags from
0.385 to 0.029, the FIFO's slots from 0.599 to 0.030, the input from 0.146 to 0.104, the slice's copies from
0.057 to 0.005, and the control unit from 0.691 to 0.641. The tree and gates rose from 2.419 to 2.491 mW
(194 buffers and 62 gates against 175 buffers and one gate). At the top the counters fell from 0.378 to
0.120 mW and the delay line from 0.287 to 0.009, and the tree and gates rose from 2.750 to 2.903.

Leakage at SS 100 C (``make power-leakage``, without activity) fell from 119.0 to 104.9 uW in the slice (SLVT
53.4, LVT 30.4, RVT 21.1) and from 241.6 to 215.4 uW at the top (SLVT 149.7, LVT 25.3, RVT 40.4), since
repair took fewer SLVT cells (879 against 1,273 in the slice).

Project checks
--------------

``make lp-checks`` passed every item but the top's scan wiring (13.51 %, listed like release 1.1's); the chain
descriptions were written again from these layouts first. ``make lp-flat-timing`` with both levels' routed
netlists and parasitics:

::

    mode corner setup_wns_ps setup_tns_ps setup_fails hold_wns_ps hold_tns_ps hold_fails
    func SS 15.8 0.0 0 26.1 0.0 0
    func FF 164.5 0.0 0 11.1 0.0 0
    shift SS 422.7 0.0 0 35.3 0.0 0
    shift FF 606.3 0.0 0 13.8 0.0 0

bist matched func and capture matched shift at both corners. ``make lp-clock-slew`` passed the slice at 66.4 ps
and failed the top in every mode at 87.6 ps, on ``clk_spine_buf_south/A``: the trunk's spine and tap inputs,
three upper tree buffers and one clock gate's output, nine pins in all, while every register and slice clock
pin is under 70 ps (63.8 ps). Release 1.1's top reads 134.4 ps on 16 pins of the same trunk and its upper tree
(run r21), so the check had never been met; it is listed.

``make handoff-1.4`` wrote the 28 views of both levels and their manifest.
