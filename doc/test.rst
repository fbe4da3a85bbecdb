Choiseul-CNA test
=================

Choiseul-CNA is tested in production through its 72 scan chains and through a March C- BIST of its 80
regfile macros, which a tester or a board test starts and reads through the IEEE 1149.1 TAP. Both levels
passed sign-off whole, with the release bars, in run r07, and the figures below come from that run unless
another is named beside them. The ports and the TAP's state machine are specified in the Choiseul-CNA
interface.

Memory BIST
-----------

Each slice has a BIST engine that runs March C- over its ten macros in parallel at the core clock, and the
top's BIST controller hands the macros over to the engines and collects their results into an 80-bit fail
map. The TAP starts a run with a private request register and reads the result through a private status
register. The behaviour at the ports is specified in the Choiseul-CNA interface, sections Test access port
and BIST.

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register is 5 bits and captures ``5'b00001``. Test-Logic-Reset selects ``IDCODE`` and
clears the request. Codes not listed select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
   * - ``IDCODE``
     - 5'b00001
     - identification, reads 0x1CA0_0001
     - 32
   * - ``BIST_CTRL``
     - 5'b01000
     - BIST request
     - 1
   * - ``BIST_STATUS``
     - 5'b01001
     - BIST status and fail map, read only
     - 82
   * - ``BYPASS``
     - 5'b11111
     - bypass, captures 0
     - 1

Private registers
~~~~~~~~~~~~~~~~~

Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Function
   * - ``BIST_CTRL``
     - 0
     - request
     - Update-DR loads it and Capture-DR reads it back. A rise starts a run, and a fall during a run
       aborts it.
   * - ``BIST_STATUS``
     - 0
     - done
     - the controller's done, through a two-stage synchronizer on ``tck``, read as set only from the
       ``tck`` edge at which the fail map becomes readable
   * -
     - 1
     - running
     - the controller's running, through the same synchronizer
   * -
     - 81:2
     - fail map
     - bit 2 + 10 *s* + *m* for macro *m* of slice *s*, reading zero from the start of a run, or a TAP
       reset, until done is seen on ``tck``

Done and the fail map become readable together, one ``tck`` edge after done has passed the synchronizer, so
every read that shows done also shows the whole fail map.

Within a slice, macro *m* is bank *b* of path-word column *c* for *m* = 4 *b* + *c*, and the coalescer
banks are 8 and 9:

.. list-table::
   :header-rows: 1

   * - *m*
     - Instance in ``u_slice_``\ *s*
     - *m*
     - Instance in ``u_slice_``\ *s*
   * - 0
     - ``u_word_c0_b0``
     - 5
     - ``u_word_c1_b1``
   * - 1
     - ``u_word_c1_b0``
     - 6
     - ``u_word_c2_b1``
   * - 2
     - ``u_word_c2_b0``
     - 7
     - ``u_word_c3_b1``
   * - 3
     - ``u_word_c3_b0``
     - 8
     - ``u_coal_b0``
   * - 4
     - ``u_word_c0_b1``
     - 9
     - ``u_coal_b1``

Run length
~~~~~~~~~~

Counts are in ``clk`` cycles at 0.8 ns. The first two rows were measured in the gate-level runs below and
are the same in every slice and every run, and the third follows from the controller's registers. A run
starts at the edge at which steering stops, and the bench asserts the 805 cycles from there to done that the
Choiseul-CNA interface, section BIST, specifies.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Made of
   * - request's Update-DR to ``bist_run`` at the slices
     - 21
     - the two-stage synchronizer on ``clk`` (one cycle more or less with the phase of ``tck``), the
       controller's start and its 16-cycle drain, and the feed register at the slice
   * - ``bist_run`` to ``bist_done`` at the slices
     - 785
     - 1 to start, 6 without a header before the engine takes the macros, 6 march elements of 128 rows and
       one idle cycle each (774), 4 to finish
   * - ``bist_done`` at the slices to done in the controller
     - 2
     - the controller's register of all eight slices' done, then its done register
   * - request's Update-DR to done in the controller
     - 808
     - 3 to the start (the synchronizer and the controller's state register), then 805, in all 646.4 ns

A Capture-DR of ``BIST_STATUS`` reads done from the fourth ``tck`` rising edge after done is set in the
controller, because two edges pass the synchronizer and one more makes the fail map readable. Headers that
arrive while steering is stopped are dropped and counted in ``DROP_COUNT``, and every valid flag is cleared
at the end, so a run loses the connection state.

Test sequence
~~~~~~~~~~~~~

A tester or a board test runs BIST with ``clk`` at its functional 1.25 GHz, ``test_mode`` and ``scan_en``
low, and both resets released for at least 16 ``clk`` cycles:

#. Reset the TAP with ``trst_n`` low for one ``tck`` cycle, or with five ``tck`` cycles of ``tms`` high, and
   go to Run-Test/Idle.
#. Optionally, shift ``IDCODE`` (5'b00001) into the instruction register and read 32 bits, which must be
   0x1CA0_0001.
#. Shift ``BIST_CTRL`` (5'b01000) into the instruction register, then a 1 through the 1-bit data register.
   The request rises at the rising ``tck`` edge that leaves Update-DR.
#. Stay in Run-Test/Idle until at least 809 ``clk`` cycles and then four ``tck`` cycles have passed. With a
   20 ns ``tck`` and a 0.8 ns ``clk``, 40 ``tck`` cycles are enough.
#. Shift ``BIST_STATUS`` (5'b01001) into the instruction register and read 82 bits, shifting in zeros. If
   done (bit 0) is 0, wait and read again. The run passes if done is 1 and bits 81:2 are all zero. Each
   bit set names a failing macro by the tables above.
#. Shift ``BIST_CTRL`` again and write 0. Done clears, and the fail map holds until the next start or TAP
   reset.

A core reset during a run ends it without a result, and neither a core reset nor a TAP reset starts one.
The AXI register ``STATUS`` shows running, done and failed as well.

Runs
~~~~

``make bist-gatesim`` runs the bench's ``bist`` and ``bist_fail`` tests, with the plusargs that the design
file lists, on the top's routed netlist of run r07 with the slice's routed netlist of the same run in place
of the RTL slice, so all eight slices and all 80 macros are gate-level at once. Both netlists are
``final.v`` with their physical cells. The kit's cell models stand for every cell, the regfile's simulation
model for each macro, and the bench drives ``clk`` at 0.8 ns. The simulation has no delays. The logs are
written to ``build/bist_gatesim/``, and an observer on the TAP pins prints what each scan carried, as a
tester would read it.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Tests
     - Result
   * - ``make bist-gatesim``
     - both levels' routed netlists together, gate-level
     - ``bist``, ``bist_fail``
     - both pass
   * - ``make bist-gatesim-bad``
     - the same, with ``u_slice_3.u_word_c2_b1`` made to fail in the ``bist`` run
     - ``bist``
     - fails as it must, with fail map bit 36 and ``STATUS`` 6
   * - sign-off gatesim check
     - each level's synthesized and routed netlist with the rest as RTL, from four start states
     - all twelve bench runs
     - every run passes at both levels
   * - sign-off bench check
     - RTL
     - all twelve bench runs
     - pass at both levels

The project's check ``bist_gatesim/cna_top`` gives the three gate-level runs as one item, and passes.

The ``bist`` run sends a header every cycle to every slice across the start and the end of two runs, and
reads ``IDCODE``, ``BYPASS`` and an unlisted code first. Its log::

    tap: IDCODE 1ca00001
    tap: BIST_CTRL request 1, read back 0, at clk cycle 6314
    slices: bist_run rises at clk cycle 6335, 21 cycles after the request's Update-DR
    slices: bist_done in all eight at clk cycle 7120, 785 cycles after bist_run; each slice's: 785 785 785 785 785 785 785 785
    tap: BIST_STATUS done 0 running 1 fail map 00000000000000000000, captured at clk cycle 6664
    tap: BIST_STATUS done 1 running 0 fail map 00000000000000000000, captured at clk cycle 9114
    run bist: 6712 echoes notified and 261 flush notifications in all; since the last core reset 12497 headers processed, 1610 dropped, 6973 notifications taken; 0 errors
    BENCH PASS

The ``bist_fail`` run makes twelve macros read bit 5 as one, so that every slice and every macro position
fails at least once, and checks the map on two runs, after the request falls and after a TAP reset. The
fail map of the first run, read through the TAP::

    fakeregfile_128x64: cna_tb.dut.u_slice_0.u_word_c0_b0.u_macro reads bit 5 stuck at one
    ...
    tap: BIST_STATUS done 1 running 0 fail map 20040882100200440901, captured at clk cycle 3664
    tap: fail map bit 0: u_slice_0.u_word_c0_b0
    tap: fail map bit 8: u_slice_0.u_coal_b0
    tap: fail map bit 11: u_slice_1.u_word_c1_b0
    tap: fail map bit 18: u_slice_1.u_coal_b0
    tap: fail map bit 22: u_slice_2.u_word_c2_b0
    tap: fail map bit 33: u_slice_3.u_word_c3_b0
    tap: fail map bit 44: u_slice_4.u_word_c0_b1
    tap: fail map bit 49: u_slice_4.u_coal_b1
    tap: fail map bit 55: u_slice_5.u_word_c1_b1
    tap: fail map bit 59: u_slice_5.u_coal_b1
    tap: fail map bit 66: u_slice_6.u_word_c2_b1
    tap: fail map bit 77: u_slice_7.u_word_c3_b1
    ...
    run bist_fail: 64 echoes notified and 0 flush notifications in all; since the last core reset 301 headers processed, 0 dropped, 64 notifications taken; 0 errors
    BENCH PASS

Because the simulation has no delays, the run at 1.25 GHz rests on the timing of the ``bist`` mode, which
the sign-off command times at SS and FF with every path from the engines to the macros and back. Its worst
setup slack at SS is +37.5 ps in the slice and +18.0 ps in the top, and its worst hold slack at FF +14.8 ps in
the slice and +11.8 ps in the top. Each of these paths is shared with the ``func`` mode.

Flat timing of run r07 (``make flat-timing``, the top's routed netlist with all eight copies of the slice's)
gives the ``bist`` mode +37.5 ps of setup slack at SS and +3.9 ps of hold slack at FF. Its worst hold paths at
FF are header inputs into the steering register (``hdr_data`` to ``u_steer.data_q``), none of them a BIST
path, and every path across the slice boundary meets hold by at least 31.4 ps. The hold misses of run r06 on
these inputs, of up to 3.7 ps, are gone.

Scan
----

Each level has eight chains of its own, and the top passes the scan ports 8 to 71 to the slices' chains, so
the block has 72 chains at its boundary. Chain *c* of slice *s* is on ``scan_in`` and ``scan_out``
8 + 8 *s* + *c*. The chains shift at 100 MHz (``clk`` at 10 ns) with ``test_mode`` high, which clocks the
AXI registers from ``clk``. The TAP, the reset synchronizers and the clock divider are not scanned. Every
chain, its cells in order, its lockup latches and the nets that join it to its ports are listed in Scan
chains of cna_top and Scan chains of cna_slice. ``make chain-description`` writes both from the routed
levels, and CI fails where a routed level's chains differ from them (item ``chain_description``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
     - Lockup latches
   * - top, 8
     - 0 to 7
     - 511 or 512 (4,093 in all)
     - one, in chain 7
   * - slice, 8 in each of 8 slices
     - 8 to 71
     - 462 or 463 (chains 3 and 7 of each slice 463, 3,698 a slice)
     - one at the end of every chain

Slice chains at the top
~~~~~~~~~~~~~~~~~~~~~~~

A slice chain's data enters at its ``scan_in`` port, passes an AND gate with ``scan_en`` beside the port and
runs down a feed of its own to the slice's ``scan_in[``\ *c*\ ``]`` pin. It leaves the slice at
``scan_out[``\ *c*\ ``]``, which stands beside the slice's ``bist_fail[``\ *c*\ ``]`` pin, and rides fail wire *c*
toward the BIST controller. In shift the feed register at the slice's north edge passes the scan data onto
the wire in place of fail bit *c* (``rtl/cna_feed.sv``). The select is built from kit cells
(``rtl/cna_scan_select.sv``), so that case analysis on ``scan_en`` cuts the unselected input in every mode.
Beside the BIST controller's fail registers an AND gate with ``scan_en`` takes the wire to the ``scan_out``
port. Fail bits 8 and 9 carry nothing in shift. Both sets of AND gates stand in the RTL (``rtl/cna_top.sv``)
and hold the feeds low at speed. The top's nets and gates on each of these paths are listed in Scan chains
of cna_top, section Slice chain wiring.

Each slice's fail registers in the feed drive the same fail wire as the slice's scan data, but no value of
theirs reaches ``scan_out`` 8 to 71, because the port is ``scan_en`` AND (``scan_en`` ? scan data : fail
bit). The constraints declare those paths false, and ``make scan-select-proof`` proves the claim on the RTL
of the feed (item ``scan_select_proof/cna_top``). Its bad case swaps the select and must fail.

Lockup latches
~~~~~~~~~~~~~~

A ``DLLx1`` latch stands wherever a chain crosses between the ``clk`` branch and the AXI registers'
branch, and at the end of every slice chain, where it crosses to the top.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Latch
     - Where
   * - top chain 7, from the ``clk`` branch to the AXI registers' branch
     - ``scan_lockup_1``
     - after element 382, before 130 AXI registers clocked through ``u_clocks.u_axi_clk_mux``
   * - slice chain *c* to the top's ``scan_out``
     - ``scan_lockup_``\ *c + 1* in each slice
     - after the chain's last flop, before ``scan_out[``\ *c*\ ``]`` of the slice

Because each slice chain ends in a latch that opens on the falling edge, the top's ``scan_out`` 8 to 71
are launched from the falling edge of ``clk``, and the constraints count their budget from it.

Shift runs
~~~~~~~~~~

The scan shift check (``make slice-shift``, ``make top-shift``) traces every chain in the routed netlist,
then shifts a distinct pseudo-random sequence through every chain with ``scan_en`` held high and compares
each bit at ``scan_out`` against the traced length and inversion. It then drops ``scan_en`` for one capture
edge, during which every ``scan_out`` must read 0, raises it again and shifts a second sequence, strobing as
the tester does from the second rising edge after ``scan_en`` rises. The captured bits are functional values
and are not compared; the second sequence behind them is, with each bit counted by the rising edges since
``scan_en`` rose. An assertion fails any strobe before the second rising edge, which is the protocol that
the constraints' multicycle path from ``scan_en`` to ``scan_out`` rests on. ``make slice-shift-early-strobe``
and ``make top-shift-early-strobe`` move the first strobe one edge earlier and must fail on that assertion,
as they do. At the top the slices are their own routed netlists, so all 72 chains shift through both
levels, over the fail-wire selects. Every chain passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains shifted
     - Cycles
     - Bits compared
     - Item
   * - slice
     - 8
     - 591 and 591
     - 1,030 and 1,030
     - ``scan_shift/cna_slice``
   * - top with eight slices
     - 72
     - 640 and 640
     - 12,403 and 12,403
     - ``scan_shift/cna_top``

::

    chain7 scan_in[7] -> scan_out[7]: 512 flops, 1 lockups, true
    feeds through blocks: 64 of 64 straight
    SCAN CHAINS PASS: cna_top, 8 chains, lengths 511 to 512
    scan shift: 72 channels, 640 cycles, scan_en held high
    scan shift: 72 channels pass, 12403 bits compared
    scan shift: after capture, 639 strobes, 12403 bits compared, scan_out 0 at 2 reads with scan_en low
    SCAN SHIFT PASS: 72 channels, 12403 bits compared in shift, 12403 after capture

With the first strobe one edge early the top's run fails::

    ERROR: tests/scan/scan_shift_tb.sv:51: scan_out strobed before rising clk edge 1 after scan_en rose (strobe at 641.4 ns, scan_en at 641.0 ns); the tester strobes from edge 2 on
    ERROR: tests/scan/scan_shift_tb.sv:155: SCAN SHIFT FAIL: 1 of 640 strobes after capture before the second rising edge after scan_en rose

The shift simulation has no delays, so it shows the chains' order, length and inversion only. Hold in
shift, across the lockup latches and across the slice boundary, rests on the timing runs.

Shift and capture timing
~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in each test mode in ps, from the sign-off command at each level and from flat timing across
both levels (run r25, releases 1.0 and 1.4; run r31 for release 1.4's top). At each level the two modes share
their worst paths. Every ``scan_out`` is timed against the rising edge at which the tester strobes, with 40 %
of the 10 ns period outside.

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - slice (release 1.0)
     - shift, capture
     - +155.6
     - +321.9
     - +30.0
     - +9.5
   * - top (release 1.0)
     - shift, capture
     - -636.4, listed
     - +183.0
     - +30.2
     - +13.4
   * - flat, both levels (release 1.0)
     - shift
     - -598.2, listed
     - +206.7
     - +13.0
     - +3.7
   * - flat, both levels (release 1.0)
     - capture
     - -597.5, listed
     - +206.4
     - +12.4
     - +3.9
   * - slice (release 1.4)
     - shift, capture
     - +235.7
     - +349.2
     - +26.1
     - +12.1
   * - top (release 1.4)
     - shift, capture
     - +174.9
     - +527.5
     - +44.7
     - +17.5

The slice's worst setup paths in both modes run from the last lockup latch of a chain, which opens on the
falling edge, through its ``scan_en`` gate to ``scan_out``: 323 ps of the 500 ps that the slice's constraints
leave after the falling edge. At release 1.0's top the same outputs continue from slice 0 over its fail wire,
the scan select and the port gate to the north ports, 1.26 ns of wire and buffers, and miss the tester's
strobe by 636 ps at SS; the layout is frozen as released, and the integration notes give the window in which
the tester strobes those pins. Release 1.4's top, whose flow times these paths as the tester strobes them,
meets them. The slice's worst hold paths are shift paths into ``SI`` pins. At release 1.0's top the worst
hold paths are port inputs, which the test modes time too; at release 1.4's top the worst at FF is the
functional mode's, from a slice's BIST run register to a counter (``g_feed[7].u_feed.bist_run_q`` into
``u_counters.count_q[196]``).

Scan wiring
~~~~~~~~~~~

Scan wiring is the routed wire that carries scan data, as the Choiseul-CNA design plan, section Test,
defines it. A functional wire that also carries scan data in shift, such as a fail wire, counts as
functional, and the ``scan_en`` and ``test_mode`` trees are reported beside the share and not counted in it.
The target is under 4 % of each level's routed wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan wiring
     - Share
     - ``scan_en`` tree, not counted
     - Item
   * - slice
     - 1,361 of 100,960 um
     - 1.35 %
     - 3.48 %
     - ``scan_wiring/cna_slice``, passes
   * - top
     - 41,736 of 322,709 um
     - 12.93 %
     - 2.97 %
     - ``scan_wiring/cna_top``, fails, on the pending list

The top's 64 input feeds run from the north ports down the outline to the slices, 17.8 mm or 5.5 % alone,
because no functional wire runs from the north band to one slice. The slice chains' outputs ride the fail
wires only as far as the controller's fail registers, which the placer puts mid-die, and the 12.5 mm from
there to the ports stays scan wiring.

Static drop
-----------

The specification allows 3 % drop on each rail at 1.25 times the workload's power. A static drop grows in
proportion to the power, so that is 2.4 % at the workload's power, and because the drops of the two levels
add, it is shared as 2.0 % for the top's grid and 0.4 % inside a slice. Sign-off analyses each level at the
workload's power against its own share.

Power basis
~~~~~~~~~~~

The workload is the bench's ``workload`` run with seed 1, which sends one header every cycle, every one
marked, in bursts to one slice that turn through all eight, for 3,842 ns at 0.8 ns. Sign-off takes its
activity from a run without delays and its power at TT (0.7 V, 25 C) in the ``func`` mode. Each regfile
counts at the specification's estimated 2.0 mW. The kit's Liberty view of the regfile carries power groups
that gave 8.86 mW each on this workload in run r05, so sign-off reads a copy of that view without them
(``make regfile-view``), with the kit's timing and pins, and the 2.0 mW is counted as the macro's own power.
The figures at the kit's power are kept beside, for information.

.. list-table::
   :header-rows: 1

   * - Power at the workload, mW
     - Regfiles at 2.0 mW (r07)
     - Regfiles at the kit's Liberty power (r05, for information)
   * - a slice's own cells
     - 8.4
     - 8.3
   * - a slice's ten regfiles
     - 20.0
     - 88.6
   * - a slice
     - 28.5
     - 96.9
   * - the top's own cells
     - 10.1
     - 10.2
   * - the block
     - 237.7
     - 785.4
   * - the block at 1.25 times
     - 297.2
     - 981.8

The top's run counts each slice with the 28.45 mW of the slice's own run.

Supply feed
~~~~~~~~~~~

A slice is fed at its M6 power pins, 30 shapes of each net, as ideal supplies. The top is fed only at its
bumps: 16 um bumps on a 50 um pitch from the die's corner, VDD and VSS alternating as a checkerboard (17
VDD and 16 VSS). A bump's pad joins every M9 stripe of its own net that lies under it, so sign-off feeds
each of those stripes at points 2 um apart along the pad, 459 points on VDD and 378 on VSS. The points in
``signoff/cna_top.shared.toml`` are generated by ``scripts/bump_sources.py`` from the routed top's DEF, and the
bump map is given in the Choiseul-CNA integration, section Bumps.

Drop
~~~~

The sign-off command's static drop at the workload's power, with the regfiles at 2.0 mW, and beside it, for
information, run r05's drop with the regfiles at the kit's Liberty power (each slice at 96.9 mW, the block at
785 mW).

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Budget
     - Drop (r07)
     - Worst at (r07)
     - At the kit's regfile power (r05)
   * - slice
     - VDD
     - 0.4 %
     - 0.234 % (1.64 mV)
     - ``clkbuf_leaf_70_clk`` (58.698, 42.930)
     - 0.26 %
   * - slice
     - VSS
     - 0.4 %
     - 0.227 % (1.59 mV)
     - ``clkbuf_leaf_70_clk`` (58.698, 43.200)
     - 0.26 %
   * - top
     - VDD
     - 2.0 %
     - 1.510 % (10.6 mV)
     - inside ``u_slice_0`` (65.448, 28.697)
     - 6.94 %
   * - top
     - VSS
     - 2.0 %
     - 1.519 % (10.6 mV)
     - inside ``u_slice_0`` (65.448, 28.269)
     - 6.68 %

Both levels pass their shares.

.. image:: img/cna_slice_drop.png
   :width: 480

The slice's static drop at the workload's power in run r06, fed at its M6 pins, VDD on the left and VSS on
the right. The scale runs from no drop (blue) to the slice's share of 0.4 % (red).

.. image:: img/cna_top_drop.png
   :width: 240

The top's static drop at the workload's power in run r06, fed at the bumps, VDD on the left and VSS on the
right. The scale runs from no drop (blue) to the top's share of 2.0 % (red).

Unjoined pin metal of the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early drop run of the top grid warns that the VDD and VSS pins of all eight slices have metal that no
wire or via of the top joins to a bump. That metal is the ends of the slice's M1 and M2 followpin rails. The
slice's abstract carries them in its supply pins as 18 nm squares on the west and east edges, one on each
layer for every rail that reaches the edge (40 VDD and 41 VSS rails at each edge, all below 10.3 um or above
45.0 um, because the regfiles and their halos break the rows in between). In the top the squares lie at
x = 5.184 um and 125.712 um, and the top's own rails stop 0.54 um short of them, at the macro halo
(x = 4.644 um and 126.252 um). Nothing else of the top reaches M1 or M2 there. Inside the slice every such
rail is joined to the slice's M5 straps every 2.688 um and from there to its M6 straps, so the squares are
not open in the layout. They make up 0.015 % of each supply pin's area.

The slice is fed through its ten M6 straps of each net. The top joins each strap to its eleven M7 straps of
that net with 4 by 7 cut arrays, 110 arrays and 3,080 cuts per net and slice, and the grid check finds every
shape of both nets connected. The early run spreads a slice's current over its pin metal by area, so it hangs
37 nA on each square, 6 uA of the slice's 40 mA, and routes it to the nearest M6 strap. The analysis was
repeated with the squares taken out of a copy of the abstract. The early run then gives no warning, and no
top cell moves by more than 1 uV. The slices' own readings fall by up to 0.13 mV, so the early figures are on
the safe side. Sign-off's analysis gives no such warning, and the same open analyzer on the routed top gave
the same voltage at all 552,870 instances with and without the squares. The top's drop of 10.6 mV on each
rail therefore stands, and neither the abstract nor the top's grid needs a change.

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - Worst drop with the squares
     - Worst drop without them
   * - early drop run
     - VDD
     - 10.27 mV (a top cell)
     - 10.27 mV (a top cell)
   * - early drop run
     - VSS
     - 10.06 mV (in ``u_slice_0``)
     - 9.98 mV (in ``u_slice_0``)
   * - open analyzer, routed top
     - VSS
     - 12.147 mV (in ``u_slice_0``)
     - 12.147 mV (in ``u_slice_0``)

The open analyzer's run counts the top's cells at a default activity, not the workload's, so only its
comparison with and without the squares carries meaning.

Metal spacing and the slices' metal beyond their outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``drc`` runs the kit's deck on some windows of a large die, and the deck drops each M1 to M3 spacing
marker that touches an edge of 36 nm or less. ``make metal-spacing`` (``scripts/metal_spacing.py``) reads each
routed level's whole GDS with KLayout and reports every gap under 18 nm on M2 and M3 with its place and the
lengths of its two edges. Its cases (``make metal-spacing-cases``) pass gaps of 18 nm and 20 nm and fail a
wire's end 12 nm from another wire's side, two sides 14 nm apart and two corners 12 nm apart, each on its own
small layout, and an input without M3, a truncated GDS and a missing file; the kit's deck, run on the first
two of those failing layouts, gave no marker.

On release 1.0's top as routed before, and on release 1.1.1's, it measured two gaps of 14.0 nm on M3, at
(6.156, 315.384) and (6.156, 380.184) um, each between the 18 nm end of a top via's landing and the 198 nm
edge of a via stack on the north rail of slices 4 and 5. The slice's GDS holds metal beyond its outline on
its south and north rails: the M1 and M2 rails by 9 nm, and 90 via stacks by 17 nm on M3 and 12 nm on M4 and M5
(``scripts/block_overhang.py``). The slice's abstract has obstructions on M1 to M6 over its whole outline but
not beyond it, because at 23 nm beyond it they covered the pins on its edges, so the router did not see that
metal.

The route mend stage (``flow/route_mend.tcl``) reads the routed top, places the metal of each slice beyond its
outline as obstructions, and runs the router's own check, which found three violations on ``net2720`` and
``net13197`` in release 1.0's top. Those two nets lose their wires and are routed again with the rest held;
the check then finds none, the obstructions are taken out and the database is written. Every other net of the
top keeps its wires. In the grade's top the check finds no violation, and its routed DEF is byte for byte the
one before (``make release-unchanged-check``).

.. list-table::
   :header-rows: 1

   * - Level
     - Gaps under 18 nm on M2 and M3 (run r33)
   * - slices of releases 1.0, 1.2 and 1.4
     - none
   * - tops of releases 1.0 and 1.1.1, before the route mend
     - two on M3, 14.0 nm each
   * - tops of releases 1.0, 1.1.1, 1.2, 1.3.1 and 1.4
     - none

Release 1.1 bench
-----------------

Release 1.1 adds the read-only register ``NTF_STALL_COUNT`` at offset 0x03C and raises ``ID`` to
0x434E_0101. The register counts the ``clk`` edges at which ``ntf_valid`` is high and ``ntf_ready`` is
low, wraps at 32 bits, and is cleared by ``COUNTER_CLEAR`` and by the core reset like the other counters.
The bench counts the stalled edges at the port beside the notifications taken, and compares every read of
the register with that count exactly. A read whose address is taken at ``clk`` edge *n* must return the
stalled edges up to edge *n* - 3 since the last core reset or clear, which is the read timing of
``NTF_COUNT`` in the Choiseul-CNA interface, section AXI4-Lite behaviour. Each run reads the register with
the other counters once traffic has stopped, so every one of the twelve runs checks it at least once, and
``ID`` is compared with the literal 0x434E_0101 wherever the bench reads the configuration registers.

Release 1.0's bench and reference model stay unchanged in ``tb/`` and ``model/``. The bench change for
release 1.1 is kept as a patch in ``eco/`` beside the RTL change, and ``make eco-sources`` applies both to
copies under ``build/eco/src/``. The reference model holds no register, so it has no change. The patch
adds no run: the new checks sit at the end of existing runs, or between their phases, and each run keeps
all of its release 1.0 checks. Two of those checks change. An access to 0x03C now answers ``OKAY``, as
release 1.1 specifies, and a stalled notification that the core reset drops is no longer reported as one
that fell before it was taken, because the core reset clears ``ntf_valid``. No release 1.0 run stalls the
port across a core reset.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Sequence
   * - counting under random back-pressure
     - ``backpressure``
     - Headers in 60 % of the cycles with ``ntf_ready`` high in 50 % at random, then in the patterns
       0, 1, 1 and 1, 0, then held low for 10,000 cycles. Six reads of the register are taken during traffic,
       and each is exact at its edge.
   * - a stall longer than 65,536 cycles
     - ``backpressure``
     - One notification is offered with ``ntf_ready`` held low for about 65,900 cycles. The read after
       65,536 more stalled edges must be exact and have a bit of the upper half set.
   * - clear during a stall
     - ``backpressure``
     - ``COUNTER_CLEAR`` is written 300 cycles into the same stall.
   * - core reset in mid-count
     - ``core_reset``
     - ``rst_n`` is asserted 300 cycles into a stall. The register reads zero in reset, and counts from
       zero after the release.
   * - first read after the core reset
     - ``core_reset``
     - The address is taken at core cycle 0 or 1, the first ``axi_aclk`` edge at or after the edge at
       which the core leaves reset. It must read zero.
   * - first read after the AXI reset
     - ``axi_reset``
     - A stall goes on through a 16-cycle AXI reset, which leaves the counters running. The first read
       after the release must be taken at the fifth or sixth ``axi_aclk`` edge and be exact.
   * - ``ID``
     - ``config`` and every run that reads the configuration registers
     - reads 0x434E_0101
   * - write to 0x03C
     - ``config``, ``backpressure``
     - Answers ``OKAY``. Every counter, including a stall count of 65,564, and every configuration
       register read the same afterwards.
   * - 0x040 and above
     - ``config``
     - A read and a write at 0x040, 0x100, 0x7FC and 0xFFC answer ``SLVERR`` and the read data is zero.

From release 1.2.1 on, every counter read after a clear, the stall count's included, must fit one and the same
edge of the window that the bench accepts for the clear, from two edges before the write is taken to 13 after
``axi_bvalid`` rises, with each counter exact from that edge on (see `Counter reads of the bench`_).

Results
~~~~~~~

The sign-off bench check runs the twelve runs of ``build/eco/design.json`` on the patched sources, and the
same check on release 1.0 is given for comparison. The times are Verilator's, for the simulation alone, and the
longest run of each is ``flush`` at about 70,000 cycles and 2 s.

.. list-table::
   :header-rows: 1

   * - Sources
     - Runs
     - Result
     - Simulation, all runs
     - ``backpressure`` run
   * - release 1.1, patched bench
     - 12
     - every run ends with ``BENCH PASS``
     - 7.6 s
     - 79,915 cycles, 1.7 s
   * - release 1.0
     - 12
     - every run ends with ``BENCH PASS``
     - 6.0 s
     - 13,727 cycles, 0.3 s

The long stall in the ``backpressure`` run, from its log::

    NTF_STALL_COUNT reads 11253 with the address taken at core cycle 13911
    NTF_STALL_COUNT reads 22 with the address taken at core cycle 13945, after the clear
    NTF_STALL_COUNT reads 65564 with the address taken at core cycle 79487
    run backpressure: 1281 echoes notified and 115 flush notifications in all; since the last core reset 0 headers processed, 0 dropped, 1 notifications taken; 0 errors
    BENCH PASS

The patched bench was also run on copies of the patched RTL with one fault each, and fails on every one.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First error
   * - stall counted from ``ntf_valid`` alone
     - all twelve
     - ``NTF_STALL_COUNT reads 1785, expected 0`` (``workload``)
   * - last word of the map left at ``STATUS``
     - ``backpressure``, ``config``
     - ``write to 03c answered 10``
   * - only the low 16 bits of the stall count read
     - ``backpressure``
     - ``NTF_STALL_COUNT read 28 with the address taken at core cycle 79487, expected 65564``
   * - stall count not cleared by ``COUNTER_CLEAR``
     - ``backpressure``
     - ``NTF_STALL_COUNT reads 11287 after a clear in a stall, outside 10..25`` (with the bench of release
       1.2.1: ``NTF_STALL_COUNT read 11287 with the address taken at core cycle 13945, expected 10 to 25 by the
       edge of the clear``)
   * - stall count not cleared by the core reset
     - ``core_reset``
     - ``NTF_STALL_COUNT read 309 with the address taken at core cycle 434, expected 0``
   * - ``ID`` left at 0x434E_0100
     - ``backpressure``, ``config``, ``core_reset``, ``axi_reset``, ``reset_min``
     - ``register 000 reads 434e0100, expected 434e0101``

Stall counter proof
~~~~~~~~~~~~~~~~~~~

The wrap of ``NTF_STALL_COUNT`` from 0xFFFF_FFFF to zero lies 2\ :sup:`32` stalled edges from reset, far
beyond simulation, so it is proved with SymbiYosys on ``cna_counters`` of the patched RTL
(``build/eco/src/rtl/cna_counters.sv``). The proof (``tests/formal/stall_counter_proof.sv``) starts from
any count, because a proof from reset could not reach the wrap either. Only the carry flag of the low half
is tied to the count at the start, as it is in every reachable state. After every edge it asserts that:

* the count is zero after an edge with ``reset`` or ``clear``, whatever else is sampled there;
* otherwise the count is the one before the edge, plus one if a stall (``offered`` high, ``taken`` low and
  no ``reset``) was sampled at the edge before, modulo 2\ :sup:`32`, so 0xFFFF_FFFF is followed by zero;
* the carry flag is set exactly when the low half is 0xFFFF.

A stall is counted one edge after it is sampled, as a notification taken is, and the read adds the timing
checked by the bench. ``make eco-stall-proof`` runs the proof by property-directed reachability (abc pdr,
its counterexamples replayed with z3) and a cover task (smtbmc with z3) that must reach the wrap and the
carry into the upper half. It prints the item ``stall_counter_proof/cna_top_eco``. Its bad case, ``make
eco-stall-proof-cases``, proves a copy of the counters whose stall count holds at 0xFFFF_FFFF
(``tests/cases/stall_counter/cna_counters_saturating.sv``) and passes only on a counterexample.

.. list-table::
   :header-rows: 1

   * - Task
     - Counters
     - Engine
     - Result
   * - ``prove``
     - patched RTL
     - abc pdr
     - passes, in 2 s
   * - ``cover``
     - patched RTL
     - smtbmc, z3
     - the wrap and the carry are each reached at step 2
   * - ``saturating``
     - bad case
     - abc pdr
     - fails at step 2, on the step and wrap assertions

::

    PASS	stall_counter_proof/cna_top_eco	NTF_STALL_COUNT counts each stalled edge once and wraps, clear and reset first (prove exit 0, cover exit 0)
    saturating stall count: the proof fails (exit 2)

Checks of the ECO's top
~~~~~~~~~~~~~~~~~~~~~~~

The project's checks of the top run on release 1.1's top by the same rules, under the name ``cna_top_eco``:
the floorplan check, scan wiring, metal spacing, SLVT share, aspect ratio and channels, chain tracing and the
shift simulation of all 72 chains, the four-state reset check and equivalence with the patched RTL, the chain
description, and flat timing with release 1.0's slices in every mode at SS and FF (``make eco-checks``,
``make eco-flat-timing``). Two checks are the ECO's own.

``make eco-start-check`` compares the ECO's final DEF with release 1.0's: every start cell must stand with its
master, place and orientation, but fill cells on whose sites a new cell stands. Sign-off's frozen check counts
no fill, so this check covers that part of the rule. Its cases (``make eco-start-cases``) pass a good
layout and fail a moved cell, a resized cell, a removed logic cell and fill removed where nothing new stands.

The ECO's ``func`` and ``bist`` constraints take no path into the scan input of each chain's first flop, which
the ECO's registers now drive where the chain's gated input port drove it before. ``make scan-input-proof``
proves with Yosys, from the kit's Liberty function of ``SDFHx1_ASAP7_75t_R``, that two scan flops that start
alike and see the same D stay alike whatever their scan inputs while SE is low, as it is in those modes. Its
bad case (``make scan-input-cases``) leaves SE free and must fail.

Surviving mutants
-----------------

Sign-off's mutant check left six mutants alive in the release runs: slice 15 and 102, drawn in ``cna_slice``,
and top 90, 97, 102 and 103, drawn in slices of ``cna_top``. Release 1.1's run of ``cna_top_eco`` draws the
same four top mutants. Each is settled here by a sequential equivalence proof at the ports of the slice that
holds it, or by a test that kills it. A top mutant lies inside one slice, which the top sees only at its
ports, so a proof at those ports covers the top. Top 90 differs at the slice's ports only in a value that the
slice's contract leaves open, and three facts of the top carry its proof to the top's ports. Top 103 breaks
the slice's contract and is killed by the slice bench. The RTL is unchanged: each mutant is a patch in
``tests/formal/mutants`` that the proof script or the bench target applies to a copy of ``rtl/``.

Sign-off's own count is unchanged, because its bench is the top's, which can't see inside a slice. The
project's items stand beside it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Settled by
     - Item
   * - slice 15
     - ``u_bist.row[3]`` inverted on the drain arm (``cna_bist_engine.sv:73``)
     - proof, equal at the slice's ports
     - ``mutant/cna_slice/15``
   * - slice 102
     - ``u_input.in_valid`` set instead of cleared by reset (``cna_slice_input.sv:40``)
     - proof by induction, equal at the slice's ports
     - ``mutant/cna_slice/102``
   * - top 90
     - ``pick_valid`` stuck at 1 in ``push`` of ``u_slice_1`` (``cna_slice_output.sv:128``)
     - proof at the slice's ports with ``ntf_data`` compared while ``ntf_valid`` is high, and three facts
       of the top
     - ``mutant/cna_top/90``, ``90-merge``, ``90-reset``, ``90-paths``; ``mutant/cna_top_eco/90-reset``,
       ``90-paths``
   * - top 97
     - ``bist_read`` stuck at 1 in the read enable of ``u_slice_0.u_word_c1_b1`` (``cna_ram_128x64.sv:32``)
     - proof, equal at the slice's ports
     - ``mutant/cna_top/97``
   * - top 102
     - ``read_bank0`` of ``u_slice_6`` stuck at 1 (``cna_slice.sv:279``)
     - proof, equal at the slice's ports
     - ``mutant/cna_top/102``
   * - top 103
     - drain compare of ``u_slice_7``'s BIST engine inverted (``cna_bist_engine.sv:73``)
     - the slice bench, which sees ``bist_done`` five edges early
     - ``mutant/cna_top/103``

``make mutant-proofs`` runs every proof, four side by side, and writes each item. It takes about 25 minutes,
most of them in the identity proof and the reset flush proof of slice 102. ``make slice-bench-check`` runs the slice bench and its mutant
run in seconds. CI runs both in a lane of its own, and the whole sign-off runs them beside the sign-off runs.
``make mutant-proofs-cases`` and ``make slice-bench-cases`` show each check failing on a bad input. An
undecided proof fails its item.

Slice miter
~~~~~~~~~~~

The unchanged slice and the mutant are flattened side by side with shared inputs, and every output of the
two is compared in every cycle, ``ntf_data`` and ``echo_data`` included while their valid is low. Both copies
start from one free power-up state, which the script builds into the netlist so that equal registers stay
provably equal. Reset is asserted in the first cycle and is free afterwards. With ``--reset-held`` every reset
pulse lasts at least two cycles, as the top gives it. The clock gate of the BIST engine is replaced by an
enable on the core clock, which its latch makes exact at every rising edge.

Each macro position holds one ``regfile_pair`` for both copies. It keeps no contents: a read returns a free
value, shared by the copies when both read one row at one edge, which is sound while they write alike, so
equal writes are asserted. Where the regfile model gives X (no read, or a read of the row written at the
same edge) the value is free as well. In a mutant proof the mutant reads exactly what the unchanged copy
reads, which must then read its row at every edge where the unchanged copy reads one (asserted). Where the
unchanged copy gets X the mutant takes that value whatever it reads itself. This is sound because no output
of the unchanged slice depends on a value the model leaves unknown, which two proofs of the unchanged slice
show:

* The invariant proof shows, from reset, that an operation forwards only from a stage that holds a valid
  operation, that a macro word is used by a valid operation or a BIST compare only after a read two edges
  earlier, and that a lane or coalescer loop meets a valid operation in the upd stage.
* The identity proof compares the unchanged slice with itself, with every X of the model free and
  independent in the two copies. It assumes the facts above and proves by 2-induction that each register is
  equal in the two copies, either always or while its stage holds a valid operation (``STAGE_OF`` in
  ``prove.py``), and that every output is equal.

Mutant proofs run ABC's signal correspondence and then ``pdr`` under SymbiYosys, the invariant proof runs
``abc pdr``, and the identity proof and the reset flush proof ``smtbmc z3``. Traces are written with z3. No
proof here covers a sum wider than 16 bits.

Reset flush proof
~~~~~~~~~~~~~~~~~

Slice 102 leaves ``in_valid`` high after every reset edge, which sends a flush of the entry in the in stage
down the pipeline. Every valid flag is clear at that point, so the flush writes, raises and echoes nothing,
and an operation that forwards from it gets the zero word of a clear entry, which is what an empty select
gives in the unchanged slice. The two copies still differ in valid flags and select registers for up to
eight cycles after the reset edge. Signal correspondence can't merge them, and ``pdr`` did not finish in
15 minutes.

With ``--reset-flush`` the mutant is proved by 2-induction with ``smtbmc z3`` instead. A counter of the
cycles since the last reset edge is added to the miter and gives the flush's stage. The outputs and the
equal writes are asserted together with these invariants:

* Each valid flag of the mutant equals that of the unchanged slice, except in the flush's stage, where it
  is set. The unchanged slice holds no valid operation in a stage that no operation can have reached since
  the reset edge.
* Every other register is equal in the two copies, either always or while its stage holds a valid
  operation in the mutant (``STAGE_OF`` and ``FLUSH_STAGE_OF`` in ``prove.py``).
* A select register of an operation that forwards from the flush may differ only in the cycles listed in
  ``FORWARD_FROM_FLUSH``, and only while the unchanged slice holds what an empty select gives.
* The flush's registers, the flags and the selects of the unchanged slice are zero in the cycles listed in
  ``FLUSH_ZERO``.

The proof assumes only the control facts of the invariant proof, as the identity proof does, and the copies
share macro reads as in the other mutant proofs. Its bad input, ``flush_as_header.patch``, also marks the
flush as a header, so that it sets its entry's flag and writes the macros; the proof fails on it in 10 s,
and a bounded search finds the macro write at cycle 5.

Results
~~~~~~~

Commands are given from the repository's root, with ``P`` for ``python3 tests/formal/mutants/prove.py`` and
its ``--out`` folder left out. Times are on one core of the build machine, with up to four proofs side by
side.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Result
   * - invariants
     - ``P invariants``
     - proved, 10 s
   * - identity
     - ``P identity --timeout 3000``
     - proved, 15 to 20 min
   * - slice 15
     - ``P tests/formal/mutants/slice_15.patch``
     - equal, 36 s
   * - slice 102
     - ``P tests/formal/mutants/slice_102.patch --reset-flush --timeout 3000``
     - equal, 17 to 24 min
   * - top 90
     - ``P tests/formal/mutants/top_90.patch --reset-held --ntf-data-with-valid --timeout 3000``
     - equal but for ``ntf_data`` while ``ntf_valid`` is low, 7 to 12 min
   * - top 90, merge
     - ``P merge``
     - proved, 11 s
   * - top 90, reset
     - ``P reset``; on release 1.1's RTL ``P reset --both eco/rtl.patch``
     - proved, 3 s; 4 s
   * - top 90, paths
     - ``P paths``; on release 1.1's RTL ``P paths --both eco/rtl.patch``
     - passed, 2 s; 2 s
   * - top 97
     - ``P tests/formal/mutants/top_97.patch``
     - equal, 34 s
   * - top 102
     - ``P tests/formal/mutants/top_102.patch``
     - equal, 36 s
   * - top 103
     - ``make slice-bench-mutant``
     - the bench fails: "bist_done sampled high 780 edges after bist_run, expected 785"

The times are those of runs beside other work. In a CI run beside the 1.333 GHz grade's lanes and two
sign-off runs, top 90's proof ran past its first limit of 1,800 s and failed its item, so the identity proof
and top 90 now have 3,000 s, as slice 102 has.

Top 90 at the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Top 90 pushes a notification that is in the pick stage at a reset edge, because ``pick_raised`` is not reset.
The queue's pointers are reset but its slots are not, so the note lands in slot 0 and shows on the slice's
``ntf_data`` while ``ntf_valid`` is low. The slice's contract makes ``ntf_data`` meaningful only with
``ntf_valid`` (Choiseul-CNA interface, section Slice ports), so the slice proof compares it only then
(``--ntf-data-with-valid``). Three checks of the top carry that proof to the top's ports:

.. list-table::
   :header-rows: 1

   * - Check
     - Shows
   * - merge
     - Two copies of ``cna_ntf_merge`` from one power-up state share every input, except that a slice's data
       is shared only in cycles where its valid is high. Every output is equal in every cycle.
   * - reset
     - With ``rst_n`` low at power-up and every other input free, each slice's reset pin is high after the
       third and fourth edges of ``clk`` and is never high for one cycle alone after that. These are the
       resets that ``--reset-held`` covers, from the cycle after the third edge.
   * - paths
     - A slice's ``ntf_data`` drives nothing but the merge, no output of the merge returns to its inputs
       within a cycle, and no path in the slice runs from an input to an output without a register.

The checks combine by induction over cycles. If the slices' inputs are equal in both tops up to a cycle, the
slice proof gives equal slice outputs in the next cycle, except ``ntf_data`` of ``u_slice_1`` while its
``ntf_valid`` is low. Only the merge reads that value and its other inputs come from registers, so the merge
proof keeps its outputs equal, and the rest of the top gives equal ports and equal slice inputs in that
cycle. Release 1.1 changes neither the merge nor the slices, so reset and paths are run again on its RTL.

The merge proof runs signal correspondence and ``pdr``, the reset proof ``abc pdr`` with ``multiclock on`` so
that ``rst_n`` may change between edges, and the path check is a set of ``select`` assertions in Yosys. The
path check takes the macros' read data as registered at ``rclk``, as the regfile model gives it.

Both tops start from one state at the cycle after the third edge, as every proof here starts both copies from
one power-up state. The three cycles before it, while the reset has not yet reached the slices, are not
covered: there the mutant can push a note that a power-up value left in the pick stage. The reset proof
needs ``rst_n`` low at power-up.

Top 103 and the slice bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 103 takes the macros after one edge without a header instead of six, so ``bist_done`` of ``u_slice_7``
is first sampled high 780 edges after ``bist_run`` instead of 785. No port of the top shows it. The top uses
only the AND of the eight slices' done flags and latches their fail flags when that AND rises, so the seven
unchanged slices still set the edge, and slice 7's fail flags match because its macros are idle in the five
extra edges. The slice's contract fixes the edge, so the slice bench (``tb/cna_slice_tb.sv``) kills it at the
slice's pins.

The slice bench drives one ``cna_slice`` with the regfile model as the top drives it and checks the BIST
hand-over against the Choiseul-CNA interface, sections Slice ports and BIST. Reset is held for 16 edges, a
tick comes every 125 edges and the configuration stays at its reset values. The last header and the fall of
``cfg_flush_enable`` come 16 edges before ``bist_run`` is first sampled high, and ``bist_run`` falls 4 edges
after ``bist_done``. Every header has ``ce`` and ``trim`` clear and an entry not used before, so its echo is
known exactly whatever the macros hold. After 50 edges of traffic the bench makes three runs: one handed over
as the top does, one aborted 300 edges after its start, and one with headers 3, 8 and 400 edges after its
start that holds ``bist_run`` 30 edges past done. A reset ends the test.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - echo
     - a header sampled at edge *n* gives ``echo_valid`` at edge *n* + 7 with its tag, its entry and zero
       estimates, and ``echo_valid`` and ``echo_data`` are zero at every other edge
   * - notification
     - ``ntf_valid`` stays low, unless a coalescer macro is made to fail
   * - done
     - with ``bist_run`` first sampled high at edge 0, ``bist_done`` is first sampled high at edge 785, holds
       while ``bist_run`` stays high, is low from the edge after ``bist_run`` is first sampled low and never
       rises in an aborted run
   * - wait
     - the headers 3 and 8 edges after the start are echoed and move done to edge 793, and the header 400
       edges after the start has no echo
   * - fail map
     - zero at edge 7 of a run, then from done on exactly the bit of the macro that ``+ram_fail`` names, and
       zero after reset

The contract does not fix the edge at which a start clears the fail map, so the bench accepts the old map
until edge 6. It does not drive notifications, credits, configuration changes or a reset during a run. A
watchdog ends a run after 8,000 edges.

.. list-table::
   :header-rows: 1

   * - Command
     - Run
     - Result
   * - ``make slice-bench``
     - release RTL
     - passes, done at edges 785 and 793, ``bist_fail`` zero
   * -
     - ``+ram_fail=u_word_c2_b1``
     - passes, ``bist_fail`` is bit 6 at both dones
   * - ``make slice-bench-mutant``
     - top 103 in a copy of the RTL
     - fails: "bist_done sampled high 780 edges after bist_run, expected 785"; the headers sent in the wait
       also get no echo
   * - ``make slice-bench-cases``
     - top 97, which is equal, and a failing macro that the slice lacks
     - both fail


The 1.333 GHz grade
-------------------

The grade's bench is release 1.1's patched bench, and every run takes ``+period_ns=0.75`` from the grade's
design files, which ``scripts/grade_design.py`` writes under ``build/g1333`` from the release's. Its tick
checks count cycles, so they run unchanged at the grade's clock.

In release 1.2 the ``config`` run failed at 0.75 ns with ``NTF_COUNT reads 70, expected 72``, and the
grade's bench, gate-level simulation, coverage and mutant checks stayed open on it. The run's traffic
differs from that at 0.8 ns, because ``power_on`` ends with a TAP reset that waits for ``tck`` (20 ns) and
so hands over at another ``clk`` edge, after which the bench's random draws fall on other cycles. The fault
was the bench's, and release 1.2.1 fixed it in the bench alone, as the next section describes. The RTL,
the reference model, the limits and the layouts did not change.

Counter reads of the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench keeps the count of every counter's events by core cycle since the core left reset, and compares
each counter read exactly with that history at the edge that the register map gives for it (Choiseul-CNA
interface, section AXI4-Lite behaviour). A read whose address is taken at ``clk`` edge *n* must return the
headers sampled up to edge *n* - 4 in ``HDR_COUNT``, ``DROP_COUNT``, ``MARK_COUNT`` and ``TRIM_COUNT``, and
the echoes, notifications taken and, from release 1.1, stalled edges up to edge *n* - 3 in ``ECHO_COUNT``,
``NTF_COUNT`` and ``NTF_STALL_COUNT``. A header counts at the edge that sampled it. Whether it was dropped is
known only when its echo is due 11 edges later, and a dropped header is then moved from the header counts
to the drops from its own edge on. A read is judged once every header sampled up to its edge has had its
echo due. The judgement is deferred rather than waited for, so every run keeps the length it had, and all
twelve runs of release 1.0 at 0.8 ns end at the same cycle as before.

The bench takes every edge from two before the write is taken to 13 after ``axi_bvalid`` rises as a candidate,
keeps each counter's count at each of them, and requires every read after the clear to fit one and the same
candidate for all counters. In the RTL the clear acts at the second ``clk`` edge after the ``axi_aclk`` edge
that takes the write, and in the ``config`` run the reads after the clear during traffic leave only that edge.

The ``config`` run with seed 1 at 0.75 ns failed on release 1.1's patched sources, and on release 1.0 alike,
with ``NTF_COUNT reads 70, expected 72``. ``check_counters`` compared each counter with the bench's live count
once ``settle`` had seen 64 quiet edges, but two flush notifications were taken at edges 2346 and 2348, and
the read whose address was taken at edge 2346 returns the 70 notifications taken up to edge 2343. The
register was right and the bench's compare was wrong. With the compare at the read's edge the run passes at
both clocks. The bench was read through for every other place that compares a live count, queue or
shadow with a value that the design sampled earlier, and each was fixed at its cause.

.. list-table::
   :header-rows: 1

   * - Place
     - Compared
     - Fix
   * - ``check_counters``, every run
     - each counter with the bench's live count after ``settle``
     - the history at the read's edge
   * - ``config``, clear during traffic
     - live totals after ``settle`` less bases at the window's ends, the header counts' lower base taken
       from the echo history, 11 edges later than the header's own
     - the common clear window and the history at each read's edge
   * - ``config``, clear once traffic is idle
     - counts zeroed by the bench when the write returned, some edges after the clear acts, so an event
       taken in between counted on one side only
     - the common clear window
   * - ``config``, reads during traffic
     - beside the exact compare, a range from the history when the read was issued to the live count plus two
     - the range is dropped and the exact compare kept
   * - ``bist``, ``DROP_COUNT`` read during a hold
     - a count predicted from the first drop's edge, as if every later header were dropped
     - the drop history
   * - release 1.1, ``check_counters``
     - ``NTF_STALL_COUNT`` with the live stall count less a base
     - a stall history, with the read timing of ``NTF_COUNT``
   * - release 1.1, ``backpressure``, clear in a stall
     - a base taken from the first read after the clear, and the other counters zeroed by the bench 20
       cycles after the write
     - the common clear window
   * - ``axi_reset``, first access after the AXI reset
     - the ``NTF_INTERVAL`` change window ending 8 cycles after the task returned, and the interval
       assertion's floor left above the new value
     - the window ends 8 cycles after ``axi_bvalid`` rose, as for every other write, and the floor follows
       the write

No expectation of the bench was found to hold for one alignment of ``tck`` or of a reset against ``clk``
only. ``+tck_phase=``\ *f* starts ``tck`` at *f* of its 20 ns period, with its first rising edge at
*f* × 20 ns. Without it ``tck`` starts as the TAP driver starts it, so the runs of the design file are
unchanged. The probe's phases 0.13, 0.37, 0.63 and 0.87 put no ``tck`` edge on a ``clk`` edge at either
clock. Phases 0 and 0.5, which do at 0.8 ns, also passed those five runs on release 1.1's sources at both
clocks.

The workload's ``FIGURE echo_latency_cycles`` is measured. The *k*-th echo of the run is paired with the
*k*-th header, each latency is taken from the header's sampling edge to its echo's edge, every latency seen
is printed with its count and first header, and a header whose latency differs from the first one's fails
the run. Seed 1 gives 11 cycles for all 4,096 headers at both clocks.

The reset value of ``TICK_DIV`` stands once in the bench, as ``TICK_DIV_RESET``.

``make bench-cases`` runs the bench on four cases, each with the outcome that it must have, and prints a
line for each. It fails if a case does not behave as listed.

.. list-table::
   :header-rows: 1

   * - Case
     - Sources
     - Run
     - Outcome
   * - ``eco-config``
     - release 1.1's patched sources
     - ``config``, seed 1, 0.75 ns
     - passes
   * - ``ntf-count-missed``
     - release 1.0's RTL with ``NTF_COUNT`` missing the first flush notification after the core reset
     - ``config``, seed 1, 0.75 ns
     - fails: ``NTF_COUNT read 224 with the address taken at core cycle 641, expected 225``
   * - ``echo-late``
     - release 1.0's RTL with slice 5's echoes a cycle late
     - ``workload``, seed 1, 0.8 ns
     - fails: ``echo latency 12 cycles: 1023 headers``
   * - ``live-counters``
     - release 1.1's patched sources with the old live compare put back
     - ``config``, seed 1, 0.75 ns
     - fails: ``NTF_COUNT reads 70, expected 72``

``make bench-probe`` runs every run of the design file at 0.8 ns and 0.75 ns with seeds 1 to 8 on release
1.0's sources with the bench of ``tb/`` and on release 1.1's patched sources, and the ``config``,
``core_reset``, ``axi_reset``, ``reset_min`` and ``tap_reset`` runs with seed 1 and ``tck`` at each of the
four phases. It writes one row per run to ``build/bench_cases/probe.txt``.

.. list-table::
   :header-rows: 1

   * - Sources
     - Period
     - Seeds 1 to 8
     - Four phases of ``tck``
   * - release 1.0
     - 0.8 ns
     - 96 pass
     - 20 pass
   * - release 1.0
     - 0.75 ns
     - 96 pass
     - 20 pass
   * - release 1.1
     - 0.8 ns
     - 96 pass
     - 20 pass
   * - release 1.1
     - 0.75 ns
     - 96 pass
     - 20 pass

Checks of the grade
~~~~~~~~~~~~~~~~~~~

With the fixed bench, sign-off's bench, gate-level simulation, coverage and mutant checks pass on both grade
levels at 0.75 ns (run r14). Coverage and the mutant score stand beside release 1.1's at 0.8 ns, from the
release run r13:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``cna_slice_1333``
     - 99.54 %
     - 99.29 %
     - 96.7 % (29 of 30)
     - 95 % (19 of 20)
   * - ``cna_slice`` (release 1.1's slice)
     - 99.54 %
     - 99.29 %
     - 96.7 %
     - 95 %
   * - ``cna_top_1333``
     - 99.17 %
     - 94.64 %
     - 100 % (30 of 30)
     - 80 % (16 of 20)
   * - ``cna_top_eco`` (release 1.1)
     - 99.41 %
     - 94.91 %
     - 100 %
     - 80 %

The grade's RTL is release 1.1's, and sign-off draws the same mutants there: slice 15 and 102 in
``cna_slice_1333``, and top 90, 97, 102 and 103 in ``cna_top_1333``, which survive as they do in release 1.1's
runs. They are settled as in `Surviving mutants`_. Release 1.1's RTL patch changes only the AXI registers,
the counters, the top and two constants of the package (``ID_VALUE`` and ``REG_NTF_STALL_COUNT``), which no
module of the slice uses, so the proofs at the slice's ports on ``rtl/`` hold for the grade's slices, and top
90's proofs of the top's facts are run on the patched sources (``--both=eco/rtl.patch``).

The project's checks run on both grade levels by the same rules, under the names ``cna_slice_1333`` and
``cna_top_1333`` (``make grade-checks``, ``make grade-flat-timing``): the floorplan check, scan wiring, metal
spacing, SLVT share, aspect ratio and channels, chain tracing and the shift simulation of all 72 chains, the
four-state
reset check, equivalence of each routed netlist with the patched RTL, the chain description, the gate-level
BIST through the TAP, and flat timing of the grade's top with its slices in every mode at SS and FF. Spare
flip-flops stand in no chain, so the chain trace takes ``--spare 'spare_*'``, which counts them apart and
fails if one is in a chain, and equivalence takes the spare cells out of its copy of the netlist.

``make grade-spare-cells`` checks each routed level's spare cells: their share of the other standard cells
(0.75 to 1.5 %), the mix of every group, the spread (a group within 25 um of every function cell in the slice
and within 60 um at the top), the tie-offs (every input on a spare tie, every output open) and the chains (no
spare in the chain description, each spare flop's inputs tied). Its cases (``make grade-spare-cells-cases``)
pass a good layout and fail too few spares, a wrong mix, clustered groups, a connected output, an input on
logic, a spare flop in a chain and a truncated DEF, and the chain trace passes a spare flop left out of the
chains with ``--spare`` and fails it without, and fails one in a chain.

Release 1.3
-----------

Release 1.3's bench is the fixed bench with ``eco/1.3/tb.patch``, which sets ``TICK_DIV_RESET`` to 132 and
the expected ``ID`` to 0x434E_0103. Its twelve runs pass on release 1.3's RTL at 0.75 ns in sign-off's bench
check of ``cna_top_1333_eco``, and on its routed netlist in the gate-level check. ``make release-bench`` runs
the bench's ``config``, ``axi_reset``, ``reset_min`` and ``tap_reset`` runs of releases 1.1.1 and 1.3.1, each
with its own bench on its patched RTL and on its routed netlists of both levels together, and tables the
``ID`` and ``TICK_DIV`` reset value that each run read: 0x434E_0101 and 124 for release 1.1.1, 0x434E_0103 and
132 for release 1.3.1.
The bench prints a register's value only where it differs from its own, so a passing run shows the bench's
value. Its cases (``make release-bench-cases``) run each release's bench on the other's netlists, and both
fail on the ``ID`` read. The core-domain copy of ``TICK_DIV`` cannot be read, and is checked through the
model's tick times in ``axi_reset`` and ``reset_min``; ``config`` writes ``TICK_DIV`` before the core leaves
reset and does not see it.

The change table is checked before layout. ``make eco13-gates-check`` applies ``eco/1.3/gates.tsv``, and
release 1.3.1's ``eco/1.3.1/gates.tsv`` after it, to the grade's routed netlist in memory and simulates the cone
of each target register over every value of its leaves, against a synthesis of the patched RTL: eleven for
release 1.3 and the TAP's six for release 1.3.1. Each register must differ from that synthesis
before the change and equal it after, and no other register may change. Its cases (``make
eco13-gates-cases``) fail a table whose bit 4 keeps its reset term, one that uses a spare twice and one that
names an instance the top does not have. ``make eco13-reach`` lists the spares within 60 um and 120 um of the
targets and fails if a net that the table makes gain or lose a pin has start wires above M4.

The project's checks run on the changed top under the name ``cna_top_1333_eco`` (``make eco13-checks``),
on a build folder that links the grade's slice. Equivalence keeps the used spares and both ties of each
group that has one, and leaves the other spare cells out. The spare-cell check takes the used spares from the
table, lists them and the spares that remain, holds only the unused ones to the tie and open-output rules,
and fails a used spare that is still on its ties or drives nothing. ``make eco13-chain-description-check``
requires the chains to be exactly those described for the grade's top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the changed top (run r17)
   * - floorplan check, aspect ratio, channels, SLVT share
     - pass
   * - scan chains and the shift of all 72 chains
     - pass, 515 to 516 flops a chain, the grade's chains exactly
   * - four-state reset check
     - pass, on release 1.3's RTL
   * - equivalence with release 1.3's RTL
     - equivalent
   * - gate-level BIST through the TAP
     - pass, and a planted failing macro is named
   * - spare cells
     - pass; 11 spare cells and one tie used, 253 of 264 spare cells left
   * - scan wiring
     - 13.41 % against 4 %, listed, as the grade's top
   * - flat timing with the grade's slices
     - setup +16.5 ps and hold +14.2 ps, worst over the four modes at SS and FF

Each changed check was seen to fail on a bad input: ``make eco13-spare-cells-cases`` (a used spare not
declared, a declared spare still on its ties, a used spare with its output open, a declared tie that drives
only spares, an unknown name), ``make eco13-drop-cases`` (a kept spare, one left out, a stale keep name) and
``make eco13-equiv-unkept``, in which the used spares are left out of the netlist and equivalence fails.

Releases 1.1.1 and 1.3.1
------------------------

Releases 1.1.1 and 1.3.1 take the bench of releases 1.1 and 1.3 with ``tap_reset/tb.patch``, which ends the
``tap_reset`` run with a reset of the TAP by ``tms`` during a BIST run. The run starts BIST through the TAP
with a header in every cycle, and 100 to 600 cycles later, from Run-Test/Idle, drives ``tms`` high at three
rising ``tck`` edges and stops ``tck`` low after the falling edge that follows the third. It checks that
headers count again within 6 cycles of the edge that entered Test-Logic-Reset, which is the interface's
bound (the fall is seen at the third or fourth edge and headers count from the second edge after that), that
fewer than a run's 805 headers are dropped, that ``STATUS`` reads done and running clear, and the counters
and model as every run does. This part comes last, because ``tck`` stays stopped. On the mended RTL the last
dropped header is 4 cycles after the edge, at both clocks, seeds 1 and 2 and four ``tck`` phases. On release
1.1's RTL the run fails at every seed and clock tried::

    ERROR 9139600: STATUS is 00000001: BIST still runs after Test-Logic-Reset by tms
    ERROR 9627600: 805 headers dropped in a row, the whole hold of a run, with tck stopped 262 cycles after the request
    ERROR 9627600: headers dropped until core cycle 11422, 559 cycles after Test-Logic-Reset was entered, over 6
    ERROR 9632400: STATUS reads 00000002 after an abort by Test-Logic-Reset by tms

``make bench-case-tap-tms-reset-late`` runs it on release 1.1's RTL and must fail on the whole hold of a run,
and is among ``make bench-cases``. ``make release-bench`` runs ``tap_reset`` beside ``config``, ``axi_reset``
and ``reset_min`` on releases 1.1.1 and 1.3.1, on the RTL and on the routed netlists of both levels, 16 runs,
so the mend is simulated through the ECO's cells and through release 1.3.1's spare cells.

Release 1.1.1's ECO and release 1.3.1's metal-only change are proved equivalent to a synthesis of their
mended RTL at sign-off. ``make eco13-gates-check`` applies both change tables of release 1.3.1 and compares
the 18 target registers, the TAP's six among them, with that synthesis over every value of their leaves, and
``make eco13-reach`` checks that no net the tables touch has wires above M4.

Release 1.4
-----------

Release 1.4's bench is the fixed bench with ``lp/tb.patch``, which expects ``ID`` 0x434E_0104. Its twelve runs
pass on release 1.4's RTL in sign-off's bench check of ``cna_top_lp``, and the slice is tested where it stands
in the top's bench as before. On release 1.1's RTL the same bench failed the five runs that read ``ID``, on that
read alone (run r22).

The RTL patch gives register groups new enables. ``make lp-enable-proofs`` proves with SBY (``abc pdr``, so the
proof is unbounded) on release 1.1's RTL that each register keeps its value in every cycle in which its new
enable is low: the valid flags' 16 groups, the slice's configuration copies, the decay masks, each column's
weights, each stage of the top's configuration delay line and the top's copies of the configuration at each
slice's north edge. It then proves each patched module equivalent to release 1.1's, with registers and ports
paired by name (Yosys' equivalence passes; the slice and the top with their units as boxes, the new reset pins
left unpaired, so that the proofs hold for any value on them). ``ID`` lives in the register file, which the
top's proof leaves as a box, and the bench checks it.
``make lp-enable-proof-cases`` runs each proof on a wrong enable (a group decode off by one, a compare that
misses one bit) and on patched RTL carrying the same faults, and every one fails.

The project's checks run on both levels under the names ``cna_slice_lp`` and ``cna_top_lp`` (``make
lp-checks``), with the drop-in check, flat timing (``make lp-flat-timing``) and the slow-corner clock slew
check (``make lp-clock-slew``). The clock slew check reads the slew at every pin of each mode's clock network
at SS from the level's sign-off run and holds it to the tree's 70 ps target; its cases (``make
clock-slew-cases``) fail a weak clock buffer, a clock net without parasitics, a missing SPEF, a level that
does not link and a mode without clocks. The drop-in check's cases (``make lp-dropin-cases``) fail a moved
pin, two pins exchanged, a moved or turned macro, a narrowed strap, other units and a truncated DEF, and pass a
DEF whose standard cells and signal wires alone differ.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run r23 for the slice, run r31 for the top)
   * - floorplan check, aspect ratio, channels, SLVT share
     - pass; SLVT 5.6 % of the slice's cells and 4.5 % of the top's
   * - drop-in against release 1.1's routed DEFs
     - pass at both levels: outline, 310 and 506 signal pins and their order, 10 regfiles and 8 slices, the
       grid's 28,073 and 70,518 shapes, the supply pins
   * - scan chains and the shift of all 72 chains
     - pass, 462 to 463 flops a slice chain and 515 to 516 a top chain, with the gated registers
   * - four-state reset check, control and data
     - pass at both levels
   * - equivalence of each routed netlist with release 1.4's RTL
     - pass at both levels
   * - enable proofs and module equivalence with release 1.1's RTL
     - 6 enable proofs and 7 module proofs pass, 13 cases fail
   * - BIST through the TAP on both routed netlists, and a planted failing macro
     - pass, and the run with one more failing macro fails
   * - chain descriptions
     - ``doc/chains/cna_slice_lp`` and ``cna_top_lp``, as routed
   * - slow-corner clock slew, 70 ps
     - slice 66.4 ps and top 66.2 ps in every mode
   * - scan wiring
     - slice 1.43 %; top 12.56 %, listed like the other tops (12.93 % to 13.45 %)
   * - metal spacing, M2 and M3
     - no gap under 18 nm at either level (run r33)
