r05: second whole pass of both levels
=====================================

Both levels were rebuilt from a clean build folder and run whole through the sign-off command: the slice at
commit 3f24d64 and the top at commit 716a85b, whose layouts are the same (the later commits change only the
bench's memory model, the checks and the records). The top's power and drop were run again at 6494fd3, once
the slice had a passing run of its own. Flat timing ran on both runs' netlists and parasitics.

Top clock trunk
---------------

In r04 the trunk was a chain of buffers, one in each channel, with a tree below each tap. The slices at the
ends passed five buffers and lost pulse width, and the top's registers on port paths hung on different tap
trees::

    fail port_skew/func/SS/clk: 0.055521 ns (at most 0.04), u_echo_merge.valid_q$_DFF_P_/CLK at 0.27, mean 0.3256
    fail hold/func/SS: -0.041703 ns, ntf_ready to u_ntf_merge.u_out_skid.head_data_q[5]$_DFFE_PP_/D
    fail pulse_width/func/SS: -0.001541 ns, u_slice_0/clk

A root buffer at the port now drives two spine buffers on M7, and each spine a tap buffer beside each of its
four slices' clock pins, so every slice passes three buffers. The top's registers hang on one tree below a
core buffer at the port. After the tree, delay buffers go ahead of the core buffer until the top's mean
register arrival reaches the slices' pins plus the slice's own mean latency (152 ps at SS, 88 ps at FF, from
its sign-off run). Two were needed:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, mean
     - Slices' registers, mean
   * - SS
     - 292.8 ps
     - 304.0 ps
   * - FF
     - 180.4 ps
     - 185.0 ps

Every top port now has a buffer. ``buffer_ports`` skips ``test_mode``, which the flow holds by case analysis,
so it gets one by hand, and the buffers that repair took out again are put back and kept. North-edge pins
keep 0.4 um from the M7 straps' true edges and 8 um from the corners, which removed the router's shorts beside
``axi_wdata``.

Two faults came out of the first whole run of the new top. The scan feed gates of the slices' outputs had
moved the top's ``scan_out`` ports to new nets and left the old nets, named after the ports, on the slices'
pins, so netlists written from the database gave each name two drivers (64 fighting drivers, loops through
``scan_out[8..71]``). And port buffer nets named ``axi_araddr[2]_buffered`` did not match the extracted
parasitics. Both were fixed in the flow before the recorded run.

Slice grid
----------

The slice's drop was 1.20 % against 0.4 %. Each regfile draws 12.7 mA, and four of them had a single 0.12 um
M5 strap of each net, while pin-channel rails hung up to 5 um from a strap. The M5 straps are now 0.216 um on
a 2.688 um pitch, nine pairs in each 24.192 um group step, so that a pair stands inside each end of every
channel's rows and three cross each regfile.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - slice drop, VDD / VSS
     - 1.20 / 1.18 %
     - 0.26 / 0.26 %
   * - slice setup / hold slack
     - +24.9 / +9.3 ps
     - +26.2 / +10.1 ps
   * - top setup / hold slack
     - -15.4 / -41.7 ps
     - +14.7 / +10.2 ps
   * - top router violations
     - 4
     - 0
   * - top ports without a buffer
     - 140
     - 0

Results
-------

The slice passed whole (``SIGNOFF PASS cna_slice: 27 passed``), with its BIST failure run now planting twelve
failing macros, so that every macro's fail bit rises in some slice. That caught the two fail-bit mutants
that r04 left, and mutants came to 28 of 30 and 17 of 20 in control logic. The memory model matches each part of a failing-macro entry apart, because the gate-level runs flatten
the slice under new names; the first run of the new bench failed gatesim on exactly that.

The top's whole run passed slack in every mode and corner, clocks, electrical, parasitics, routing,
structure, crossings, gatesim, power, lvs, coverage and mutants, and ``levels`` once the slice's passing run
stood. Open, each on the pending list::

    fail macros: 64 of 776 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], ...
    fail rule/M4.W.3: 5790 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail drop/VDD: 6.94 % (at most 2), 48.6 mV at u_slice_0 (65.448, 27.514)

The first is the layout's scan feed gates, which the RTL does not have. The second lies on the slice grid's
two-row M4-M5 via pads (0.216 x 0.096 um) in the top's GDS, while the slice's own runs report none on the
same shapes with two seeds. The third counts each slice at its own run's 96.9 mW (785 mW in all), 3.5 times
the 28 mW for which the top grid was sized: the regfiles' Liberty power is 8.9 mW each, not 2 mW.

Flat timing of the top with all eight slice copies met in every mode: setup +5.6 ps at SS (func, bist),
+444.4 ps (shift, capture), and hold +25.8 ps at SS and +10.1 ps at FF in every mode. No net lacked
parasitics. The summary that ``make flat-timing`` wrote (ps)::

    mode corner setup_wns_ps setup_tns_ps setup_fails hold_wns_ps hold_tns_ps hold_fails
    func SS 5.6 0.0 0 25.8 0.0 0
    func FF 154.7 0.0 0 10.1 0.0 0
    bist SS 5.6 0.0 0 25.8 0.0 0
    bist FF 154.7 0.0 0 10.1 0.0 0
    shift SS 444.4 0.0 0 25.8 0.0 0
    shift FF 620.7 0.0 0 10.1 0.0 0
    capture SS 444.4 0.0 0 25.8 0.0 0
    capture FF 620.7 0.0 0 10.1 0.0 0

In the flat run the top's registers arrive 4.8 ps before the slices' registers on average at SS (285.2 against
290.0 ps) and 5.5 ps at FF, so the top's leaves are balanced to the slices' mean register arrival.


The project's own checks on the routed netlists: all 72 chains shift (12,403 bits compared), no control
output is unknown after reset at either level, and the equivalence proofs of both levels pass. Scan wiring
misses at both levels: 5.85 % of the slice's routed wire, of which the scan-enable tree to its 3,700 flops is
4.4 % alone, and 16.78 % of the top's, where the 128 feeds to the slices measured 36.6 mm on the r04 top.
The slice's utilization is 64.1 % against 63 %.

Mutants that survived the recorded runs (the sign-off check passes above its bars). A later check in the
``directed`` run, a marked header one cycle behind the flush of its own clear entry at an interval of
0xFFFF, catches slice mutant 30 (``upd_flag`` stuck at 1 in the coalescer's loop select); the slice's mutant
run then gave 29 of 30. The others were read against the RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reading
   * - slice
     - 15: ``u_bist.row[3]`` inverted on the drain hold arm
     - no effect at the ports: ``row`` is loaded with zero on entering the run, and reaches the macros
       only from then
   * - slice
     - 102: ``u_input.in_valid`` resets to 1
     - no effect: the extra operation reads an entry the same reset cleared and writes nothing
   * - slice
     - 107: the BIST engine's state resets to drain
     - open: the run ends one cycle sooner, and the interface gives the run length only approximately
   * - slice
     - 108: ``u_bist.owned`` drops in the finish state's first cycle
     - no effect: the flush and the steering stay stopped while ``bist_run`` is high
   * - top
     - 8: ``u_clocks.phase_q`` stuck at 0
     - open: register reads sample one ``clk`` cycle later, which the interface leaves free
   * - top
     - 90, 97, 102, 103: ``pick_valid``, ``bist_read``, ``read_bank0`` stuck at 1, the drain count of
       ``u_bist.element`` inverted
     - no effect at the ports, each because another condition already implies or masks it
   * - top
     - 109: ``prep_valid`` resets to 1
     - open: not shown equivalent, and a header right after each core reset did not catch it

Not run: the DRC deck on the windows that neither level's sample drew, and the top's drop with a re-sized
grid.
