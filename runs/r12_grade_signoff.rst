r12: sign-off runs of the 1.333 GHz grade
=========================================

Run r12 is the grade's first whole sign-off at both levels, ``signoff run`` on ``signoff/cna_slice_1333.toml``
and then ``signoff/cna_top_1333.toml`` with ``--record``, on the layouts that ``make grade`` builds from the
committed files, followed by ``make grade-checks`` and ``make grade-flat-timing``. The figures it wrote into
``runs/signoff.csv`` are those that the release run is held to.

Top: the echo spine at sign-off
-------------------------------

The top of run r11 read +5.3 ps in the flow's own routed timing, but sign-off missed by 0.7 ps on one
endpoint in ``func`` and ``bist`` at SS::

    fail setup/func/SS: -0.000683 ns (at least 0), u_slice_7/echo_valid to u_echo_merge.half_data_q[75]$_DFFE_PP_/D;
         1 of 9048 endpoints miss, by 0.000683 ns in all

This is the far slice's echo into its half's merge register, the path of review finding G1, 6 ps worse in
sign-off's extraction than in the flow's. Setup repair after the tree now keeps a margin of 15 ps at the
grade's top (``setup_margin``). The flow then read +13.6 ps after the tree, +5.5 ps at global route and
+12.6 ps routed, with no router violation, and sign-off passed the path.

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - Without margin
     - With 15 ps margin
   * - ``u_slice_7`` echo to the half's merge register, sign-off
     - -0.7 ps
     - met, in the level's +8.7 ps
   * - the same, flow at global route
     - +13.8 ps
     - +37.2 ps
   * - ``ntf_ready`` to the output stage's load enable, flow at global route
     - +9.9 ps
     - +1.2 ps
   * - AXI read, flow at global route
     - -2.6 ps
     - +20.2 ps

Verdicts
--------

::

    SIGNOFF OPEN cna_slice_1333 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN cna_top_1333 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

Every check that does not rest on the bench's runs passes at both levels. The open items are the locked
bench's ``config`` run at 0.75 ns (the Choiseul-CNA test, section The 1.333 GHz grade), with the same run on
the netlists, and coverage and mutants, which need every run to pass. The top's level check is open because
the slice's run is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, worst (``func`` and ``bist`` at SS)
     - +24.4 ps
     - +8.7 ps
   * - hold, worst (FF)
     - +12.0 ps (``shift``)
     - +15.3 ps
   * - flat timing, every mode
     -
     - setup +17.2 ps at SS, hold +14.2 ps at FF
   * - power at the grade's workload
     - 28.88 mW
     - 241.9 mW with the slices
   * - static drop
     - 0.21 %
     - 1.54 %
   * - cells at synthesis, placed
     - 13,742, 16,119
     - 14,088, 26,070
   * - RVT, LVT, SLVT of the placed cells
     - 75.2 %, 18.6 %, 6.2 %
     - 84.7 %, 7.7 %, 7.5 %
   * - spare cells
     - 160 and 40 ties, 1.01 %
     - 264 and 66 ties, 1.03 %
   * - scan wiring
     - 1.30 %
     - 13.45 %, listed
   * - echo latency, headers per 1,000 cycles
     - 11 cycles, 1,000
     - 11 cycles, 1,000

The bench's headers per 1,000 cycles and its echo latency come from its workload run, which passes. The
slice's placement is 62.8 % of the core less the macros for the function's cells, with 0.54 % of spare cells
besides.
