r04: first whole sign-off runs of both levels
=============================================

The slice was run whole on its routed layout of run r03, and the top on the first routed top, whose east
strip was widened to 12.3 um and whose slice abstract kept straps and blockages inside the outline. Both
are dirty runs; every failing item stands in the pending list.

Slice (25 minutes, four cores): 21 checks passed, among them slack in all four modes at SS, TT and FF
(72 of 72 items), routing, crossings, equivalence with the RTL, coverage, mutants and the gate-level
bench. It failed::

    fail slew/func/TT: 260.57 ps (at most 60), g_column[1].u_column.u_forward.h2_word[53]$_DFF_P_/CLK
    fail port_skew/func/SS/clk: 0.13008 ns (at most 0.04), u_ntf_fifo.slot_data[0][51]$_DFFE_PP_/CLK
    fail port_buffers: 135 ports meet logic with no buffer or pad between

and drc and lvs, because the GDS was older than the routed database.

Top (about 46 minutes, six cores): 15 checks passed, among them placement, grid, macros, lvs and corners.
Every netlist-based check stopped on a clock-tap buffer and net that the trunk script had given one name;
the script now names them apart. Routing left four violations at the north-west corner, and slack
failed on the notification port::

    fail hold/func/SS: -0.041703 ns, ntf_ready to u_ntf_merge.u_out_skid.head_data_q[5]$_DFFE_PP_/D
    fail output_setup/func/SS: -0.015434 ns, u_ntf_merge.u_out_skid.head_data_q[4]$_DFFE_PP_/QN to ntf_data[4]

The flow's own routed timing of the top was +4.1 ps setup and +9.5 ps hold at SS, and its early drop run
of the top grid with 2 um M8 and M9 straps gave 1.18 % on VDD and 1.30 % on VSS against the top's 2.0 %.
Flat timing across the hierarchy, the top's scan wiring share and the record of the figures were not run.

Slice, second whole run
-----------------------

The slice's clock slew and port skew had one cause: the flow took the regfiles' clock pins off the net
before the tree and hung them afterwards, unbuffered, on the nearest register leaf. Two BUFx4 leaves then
carried four 25 fF macro clock pins each beside 32 flops, and clocked those flops about 130 ps late. The
regfile pins now stay on the net as ordinary sinks, the tree's skew is bounded at 30 ps, and every port
is buffered. The GDS is streamed again after every new database.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - clock-pin slew, TT (ps)
     - 260.6
     - 49.3
   * - clock-pin slew, SS (ps)
     - 388
     - 70.3
   * - port skew, SS (ps)
     - 130
     - 13.6
   * - setup slack, SS (ps)
     - 20.6
     - 24.9
   * - hold slack, FF (ps)
     - 5.5
     - 9.3
   * - ports without a buffer
     - 135
     - 0

The second whole run (29 minutes) passed clocks, electrical, drc, lvs and power, with slack met in every
mode and corner. It failed ir for real::

    fail drop/VDD: 1.202 % (at most 0.4), 8.41 mV at clkbuf_leaf_61_clk (33.696, 42.93)
    fail drop/VSS: 1.1849 % (at most 0.4), 8.29 mV

Of the 97 mW, 88.6 mW is the regfiles' Liberty energy, so the slice grid and the macro power figure are
the next work. The top was not rebuilt on these slice views.
