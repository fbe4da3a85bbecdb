r21: release 1.1's power by group, and the flow's power estimate
================================================================

Release 1.1's logic power was broken down from run r19's sign-off runs of ``cna_slice`` and ``cna_top_eco``
(``make power-breakdown SIGNOFF_RUN=... LEVEL=slice|eco``), before any change for release 1.4. Logic power is
``power_mw`` less ``macro_power_mw``, on the workload at the typical corner, func mode.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``cna_slice``
     - ``cna_top_eco``
   * - power
     - 28.450
     - 237.838
   * - macros (ten regfiles; eight slices)
     - 20.013
     - 227.601
   * - logic
     - 8.437
     - 10.237
   * - internal, switching, leakage
     - 6.235, 2.192, 0.023
     - 7.377, 2.819, 0.041
   * - clock, sequential, combinational
     - 2.419, 5.617, 0.401
     - 2.753, 6.411, 1.072

By group
--------

The clock tree is traced from the clock ports to every register clock pin. Flip-flops are grouped by the
first level of their instance name, and logic cells by the unit of the registers, macros or ports that
their outputs reach first. The groups add up to sign-off's logic figure at both levels.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Slice
     - Top
   * - clock tree buffers and gates
     - 2.419 (175 cells)
     - 2.750 (139 cells)
   * - flip-flops
     - 5.608 (3,698)
     - 6.410 (4,244)
   * - lockup latches
     - 0.008
     - 0.001
   * - hold buffers
     - 0.020 (367)
     - 0.045 (1,560)
   * - repair and port buffers
     - 0.159 (1,026)
     - 0.811 (11,233)
   * - logic of the units
     - 0.223
     - 0.220

Flip-flops by unit, slice: ``g_column[0..3]`` 1.850 mW (1,200), ``u_word_c*_b*`` 0.784 (520), ``u_control``
0.691 (440), ``u_ntf_fifo`` 0.599 (407), ``u_flags`` 0.385 (256), ``u_coalescer`` 0.325 (210), ``u_picker``
0.320 (208), ``u_output`` 0.230 (144), ``u_coal_b*`` 0.205 (130), ``u_input`` 0.146 (95). Top:
``u_ntf_merge`` 3.493 (2,250), ``u_steer`` 0.695 (435), ``g_feed[0..7]`` 0.637 (392), ``u_counters`` 0.378
(238), ``u_echo_merge`` 0.319 (195), ``u_config_pipe`` 0.287 (185), ``u_bist_ctrl`` 0.277 (175),
``u_axi_regs`` 0.241 (223).

Nearly all of the logic power is the flip-flops' clock pins and the clock tree: 1.4 to 1.6 uW a flop,
whether its value moves or not. In the workload nearly every register changes in under 5 % of the cycles,
and only one register set in the slice (the BIST engine's, 42 bits behind its RTL clock gate) stops its
clock. Combinational logic, hold and repair buffers together are under 5 % of the slice's figure and 11 %
of the top's.

Leakage by threshold flavour
----------------------------

At TT from sign-off's power table, with the workload's states; at SS 100 C from ``make power-leakage``
(``flow/leakage.tcl`` on the final DEF), without activity, which read 20 to 30 % under sign-off at TT, so
the SS figures are low by about that much.

.. list-table::
   :header-rows: 1

   * - Level, flavour
     - Cells
     - TT (uW)
     - SS 100 C (uW)
   * - slice SLVT
     - 1,273
     - 17.98
     - 75.28
   * - slice LVT
     - 3,050
     - 3.26
     - 23.46
   * - slice RVT
     - 11,191
     - 1.66
     - 20.22
   * - top SLVT
     - 2,219
     - 34.52
     - 174.61
   * - top LVT
     - 1,813
     - 2.72
     - 23.43
   * - top RVT
     - 23,132
     - 3.65
     - 43.58

Leakage is 0.3 % of the slice's logic power at TT, so the threshold mix is no lever for the goal, which is
read at TT.

The flow's estimate
-------------------

``flow/power.tcl`` reports logic power of a stage's database from the workload's dump of the RTL (``make
workload-activity``), with sign-off's regfile view, at TT. The netlist is flat, so the dump's registers are
matched to flip-flops by name, and a register's D pin and the cells back to the last gate take its next
value. Unknown bits count as 0, as in sign-off's two-state run, and toggles are divided by the whole run,
reset included. On release 1.1's routed slice:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Logic (mW)
     - Against sign-off
   * - input ports from the dump, the rest propagated
     - 8.940
     - +0.503
   * - registers and macros matched by name
     - 8.565
     - +0.128
   * - sign-off's activity and parasitics, read into the router
     - 8.437
     - -0.000
   * - sign-off's activity, the router's present extraction
     - 8.515
     - +0.078
   * - the flow's estimate with the extraction of ``tools/power_parasitics.tcl``
     - 8.518
     - +0.081

With identical activity and parasitics the router computes sign-off's figure. The router's present
extraction reads 10 % more wire capacitance than sign-off's (17.78 against 16.18 pF, 19 % more on clock
nets); its engine of an earlier commit reads 6 % more, and the estimate then stays within the 0.1 mW that it
is held to. What remains is propagation through correlated logic and RTL unknowns.

By stage on the same slice: 6.319 mW at placement, where the tree does not exist yet, 8.595 after the tree,
8.609 at global route and 8.518 routed. Release 1.1's top reads 10.317 mW against 10.237 (+0.080).

Clock slew at the slow corner
-----------------------------

The project's own clock slew check (``make clock-slew``, new with release 1.4) reads the slew at every pin of
each mode's clock network at SS from a level's sign-off run and holds it to the tree builder's 70 ps target.
On run r19's folders of release 1.1 the slice passes in every mode (65.0 ps at ``clkbuf_0_clk/A``, 4,078
pins) and the top fails in every mode (134.4 ps at ``clkbuf_4_9__f_clk_core/A``, 16 pins over): the inputs of
upper tree buffers on nets of up to 251 um, mostly on M7, and of the trunk's spine and tap buffers, which
the trunk script places itself and the tree builder does not size for slew. No register, gate, mux or macro
clock pin is over, and the slices' clock pins read 31.9 ps.
