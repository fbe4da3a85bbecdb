Design review
=============

The plan was reviewed against the requirements before design work, and again later, by working concrete
cases through it. Each row gives the failing case found, its severity, the fix taken into the plan and the
test or run that covers it. Runs are the testbench's ``+test=`` names; sign-off items are named as the
sign-off command reports them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. ``axi_clk`` is made inside the block and its phase depends on the reset release, so a master on
       its own ``clk`` / 2 is one ``clk`` period off about half the time, with about -0.1 ns of input slack.
     - serious
     - The divided clock is forwarded on ``axi_aclk`` from the AXI registers' branch; the master runs on it
       and the AXI ports are timed against it at its pin.
     - sign-off port budgets against ``axi_aclk``; ``axi_reset`` (AXI master on ``axi_aclk``, resets
       released in each ``clk`` phase, an access in the first ``axi_clk`` cycle after release)
   * - R2. With both resets asserted the divider is held and the AXI registers see no edge, so their
       outputs keep random values; a hold taken from the ``axi_clk`` synchronizer would deadlock.
     - serious
     - ``axi_rst_n`` is synchronized on ``clk`` too, the divider is held only by both ``clk``-side resets,
       and the AXI transfer outputs are forced low by the asynchronously asserted synchronizer output.
     - ``reset_min`` (random start, both resets at least length, AXI outputs low); ``axi_reset``
       (``axi_rst_n`` released first with ``rst_n`` held for 1,000 cycles, then a write and a read);
       sign-off crossings
   * - R3. BIST takes the macros from live traffic; the flush reads March patterns as entries; a start left
       set restarts BIST after every core reset.
     - serious
     - Steering and flush stop and the pipelines drain before the engines take the macros; no notification
       while BIST runs; valid flags cleared at the end of a run that took the macros; a core reset takes the
       request as already seen.
     - ``bist`` (a header every cycle to every slice across start and end, ``ntf_valid`` low during
       BIST); ``core_reset`` (request left set, ``rst_n`` pulse, a header in the first cycle after)
   * - R4. Registering ``ntf_ready`` before use loses or repeats notifications.
     - serious
     - A standard skid buffer at the east edge whose output register loads from ``ntf_ready`` at the pin.
     - ``backpressure`` (random ready, patterns 0,1,1 and 1,0, a 10,000-cycle hold, each notification
       exactly once); func setup at SS on the ``ntf_ready`` path
   * - R5. A coalescer decision after the loop lets a second header one or two cycles behind raise a
       duplicate notification.
     - serious
     - The decision is made inside the update loop, with the interval test computed against both candidate
       notify times.
     - ``forwarding`` (second header at every distance from 1 to 6, one notification); ``directed`` (back-to-back headers with intervals of 0 and 1); the bench assertion
       that no two notifications of one connection are less than an interval apart
   * - R6. Counting only chain nets made the top's scan wiring pass 4 %, while the 128 feeds alone are at
       least 37 mm.
     - serious
     - Scan wiring counts every net that serves only scan in a level; the top's expected miss is listed.
     - the project's scan wiring script on each routed level: run r05 gave the slice 5.85 % and the top
       16.78 %, both listed
   * - R7. The top's drop share did not close at the block's power density.
     - serious, estimated
     - Checkerboard bumps fed as points; 2.0 % for the top and 0.4 % for a slice; M8 and M9 for power only,
       sized by an early drop run.
     - early drop run of the top grid; sign-off ``ir`` of the top, which at run r05 gave 6.94 % on VDD with
       each slice at its own run's 96.9 mW, not the 28 mW the grid was sized for (listed)
   * - R8. The slice outline gave 60 % before the tree and repair grew the cells.
     - minor
     - The outline is sized for routed area.
     - the floorplan check on the placed slice (utilization)
   * - R9. The strips and channels had no well taps, because the stock tap command skips short rows.
     - serious
     - The floorplan script places a tap in every row segment.
     - ``signoff run --early`` on the placed top (tap rule)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. A TAP reset after an odd number of BIST runs flips a toggle request back, and the core starts
       BIST in live traffic.
     - serious
     - The request is a level: a rise starts a run and a fall ends or aborts it. A core reset still loads the
       core's copy from the synchronizer.
     - ``tap_reset`` (``trst_n`` after a completed run leaves traffic alone; a fall during a run aborts); ``bist`` and ``bist_fail`` (a second run takes a full march)
   * - S2. The asynchronous assertion of a reset synchronizer changes synchronous-reset inputs inside their
       setup window, so configuration bits seen by the slices may clear in different cycles.
     - serious
     - Each synchronizer output passes two plain registers on its clock, and every synchronous reset and the
       divider hold come from those; the AXI outputs are forced low by either copy.
     - ``axi_reset`` (all configuration bits change in one cycle); sign-off crossings (reset scheme).
       RTL simulation cannot show metastability; the structure is what removes it.
   * - S3. Turning a macro by 90 degrees to face a logic band is not manufacturable in a FinFET process, and
       no check sees it because the macro has no GDS.
     - serious
     - The upright arrangement is the base floorplan: one row of five mirrored pairs, pins facing a channel.
     - the project's floorplan check (macro orientation only R0, R180, MX or MY), seen to fail on a macro turned R90
   * - S4. The 16-bit notify time wraps, so a notification due after a long gap, or a new connection's first
       one, is held back for up to an interval.
     - serious
     - A clear valid flag counts as elapsed, and an operation that finds the interval elapsed and sends
       nothing writes back ``now`` minus the interval.
     - ``flush`` (a gap beyond 65,536 ticks; a new connection's first mark)
   * - S5. The scan outputs of the slices could share the ``bist_fail`` wires during shift, and scan inputs
       the configuration wires, to bring the top's scan wiring share under 4 %.
     - serious
     - Not taken at first (16.78 % on the routed top of run r05). Taken for the scan outputs after that
       run, and reviewed as the third review below; the configuration wires are shared by all slices, so
       the inputs keep their feeds.
     - the project's scan wiring script on the routed top (runs r05 and r06)

Third review
------------

After run r05 the plan changed in three ways, and the changed plan was reviewed against the requirements
alone. Scan wiring now counts only the wire that carries scan data, the top's feeds to and from the slices
included, with the scan-enable and test-mode trees reported beside the share. This narrows the rule of
finding R6 to scan data and keeps the feeds in. The slices' scan outputs reach the north band on their BIST
fail wires in shift, and the slice outline grew by four rows.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1. The feed registers at the slice's north edge are scanned, so a select at their D input passes
       nothing in shift, and a select after their Q leaves the path from the slice's end lockup latch
       under 1 ns to the port if the port counts from the rising edge.
     - serious
     - The select stands after the feed register's output. Each slice chain's ``scan_out`` counts from the
       falling edge at which its end lockup latch opens (``set_output_delay -clock_fall``), so the path
       has the tester's full 60 %.
     - shift setup and hold at SS and FF at the top (sign-off slack) and in flat timing
   * - T2. The top misses 4 % by design: the 64 input feeds run at least 16.4 mm down the outline, 5.0 % of
       about 330 mm.
     - serious
     - No change that keeps 72 independent chains at the boundary. Eight scan inputs broadcast to every
       slice on the shared configuration bus would remove the feeds, but would leave 64 of the 72 scan
       inputs unread and load the eight slices with identical data. The miss is listed with its figure
       and cause.
     - the project's scan wiring script on the routed top
   * - T3. The slice misses as well: chains stitched in placement order are longer than the least Steiner
       length of their flops, which the scan-enable tree nearly reaches at 4.4 %.
     - serious
     - The slice joins the risks, and its stitching is measured under the new rule.
     - the project's scan wiring script on the routed slice
   * - T4. A fail wire forks to the BIST controller and to the scan output gate, and the branch to the gate
       counts as functional wire.
     - minor
     - The gate stands beside the controller's register for that fail bit, so the wire forks there, and
       the gate-to-port net counts as scan wiring. The placer puts those registers mid-die (run r06).
     - the scan wiring script's net listing
   * - T5. 2,455 / 3,960 um\ :sup:`2` is 62.0 %, and whole rows from 3,897 um\ :sup:`2` give 206, not 208.
     - minor
     - The placed area moves with the outline: 206 rows placed 2,477 um\ :sup:`2` at 63.6 %, so the
       slice takes 208 rows, derived from that figure.
     - the project's floorplan check on the placed slice (utilization)
   * - T6. The die height, the north band and the pin channel's derivation did not add up.
     - minor
     - The north band is 108 rows (29.16 um), and the pin channel's derivation subtracts the 0.44 um
       between the backs of neighbouring pairs.
     - the floorplan check (die and rows)

The review also asked for figures on two paths, which are timed at sign-off: the BIST fail path from
slice 0 to the controller at 0.8 ns (bist setup at SS) and shift hold on the short input feeds of slice 7
(shift hold at FF).


Review of release 1.1
---------------------

Release 1.1 adds the notification stall counter ``NTF_STALL_COUNT`` at 0x03C and the ``ID`` of version
1.1, made as an ECO on the routed top of release 1.0. The ECO's plan was reviewed against the requirements
alone before the work began.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. The write side decodes the end of the map apart from the read mux (``LAST_WORD``). A change
       that teaches only the read mux the new offset leaves a write to 0x03C answering ``SLVERR``.
     - serious
     - ``LAST_WORD`` moves to 0x03C in the RTL change, and the ECO rectifies the write error register
       with a decode of word 0x00F.
     - the 1.1 bench's write to 0x03C (``OKAY``, nothing changes) and write and read at 0x040
       (``SLVERR``); equivalence of the ECO's netlist with the synthesis of the changed RTL
   * - E2. The upper half of the counter counts only after a stall of 65,536 cycles, and the wrap at
       2\ :sup:`32` is out of reach in simulation.
     - serious
     - The bench holds one stall for longer than 65,536 cycles, and a formal proof of the changed counter
       covers every count and the wrap.
     - the 1.1 bench's long stall; ``make eco-stall-proof``
   * - E3. ``ntf_ready`` has 335 ps after its 440 ps input budget and already drives the output register's
       load select and the ``taken`` event. A stall formed from the pin adds a load and a second long path
       there.
     - serious
     - The stall is formed from registered copies: the counters' registered ``taken`` event and a
       registered ``ntf_valid``. ``NTF_STALL_COUNT`` then keeps the read timing of ``NTF_COUNT``.
     - sign-off's port budget and slack on ``ntf_ready`` in every mode at SS and FF; the 1.1 bench's
       counting under random back-pressure
   * - E4. New cells need free sites, and in the routed top every free site holds fill. Removing fill
       changes the start of the frozen placement.
     - minor
     - Only fill on whose sites a new cell stands leaves the start, and every other start cell keeps its
       master, place and orientation. Sign-off's frozen check counts no fill, so the project's own check
       holds the start to that rule.
     - sign-off's ``frozen`` check (placement, pins, pin order, outline, ports); ``make eco-start-check``
   * - E5. Registers added to an existing clock leaf slow that leaf, which cuts hold on the paths between
       its registers.
     - serious
     - The new registers get a leaf buffer of their own, of the neighbouring leaf's master and from the
       same branch net. Every endpoint whose slack the ECO lowered is listed, and hold below the flow's
       margin on such an endpoint is repaired by a scripted round on the routed database.
     - the ECO's comparison of every endpoint and clock pin against the start; sign-off's slack in every
       mode at SS and FF; flat timing with the release's slices

Review of release 1.2
---------------------

Release 1.2 implements release 1.1's RTL again at both levels at a 0.75 ns core clock, the 1.333 GHz speed
grade. Its plan was reviewed against the requirements, the released design and its records before the
grade was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. The echo path from the far slice of each half to its merge register at the die's middle misses
       at 0.75 ns. The worst top path of release 1.0, from ``u_slice_7/echo_data[21]`` over about 230 um,
       had +18.0 ps at 0.8 ns, so it would miss by about 32 ps, and the fixed echo latency leaves no stage
       to add.
     - serious
     - Placement regions were to hold each half's echo merge registers and its notification merge stage
       beside slices 1 and 2 and beside slices 5 and 6, about 100 um from the far slice. Six placements with
       the regions failed global routing in the east strip (run r11). Placed as in the release, the path met
       at 0.75 ns, because the repair buffers the wire better there, so the regions are not used.
     - sign-off's setup at SS in ``func`` and ``bist`` on ``cna_top_1333``; ``make grade-flat-timing``
   * - G2. An echo output budget of 390 ps at 0.75 ns, the period less the 360 ps outside, leaves out the
       25 ps setup uncertainty.
     - minor
     - The budget is 750 - 360 - 25 = 365 ps, derived like every other budget of the grade.
     - sign-off's port budget and setup on ``echo_*`` in ``func`` and ``bist`` at SS on ``cna_top_1333``
   * - G3. The time base counts cycles. At the reset value of ``TICK_DIV`` (124) a tick is 125 cycles,
       100 ns at 0.8 ns but 93.75 ns at 0.75 ns, so intervals and decay run 6.7 % faster in real time.
     - minor
     - The RTL and the reset value stay release 1.1's. The interface and the integration guide give the
       tick at both clocks and name 132 (133 cycles, 99.75 ns) as the nearest value, because no integer
       gives exactly 100 ns.
     - every bench run of the grade at ``+period_ns=0.75``, whose model counts ticks in cycles; ``config``
       (the reset value read back)

Review of releases 1.2.1 and 1.3
--------------------------------

Release 1.2.1 fixes the testbench's counter reads, and release 1.3 changes the grade's ``ID`` and the reset
value of ``TICK_DIV`` by a metal-only ECO on the grade's routed top. Both plans were reviewed against the
requirements, the released design, its makefiles, bench and records, with one dry run of the patches in a
scratch copy, before either was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1. Release 1.1's ECO applied every patch in ``eco/``. A patch of release 1.3 there would stop
       release 1.1's rectification and reach the grade, so the metal-only change would start from a
       database that already holds it.
     - serious
     - Release 1.3's patches stand in ``eco/1.3`` and are applied into a copy of their own. Release 1.1 and
       the grade take their two patches by name.
     - ``make release-unchanged-check`` (and its cases) on release 1.1's patched sources and the routed DEFs
       of releases 1.0 and 1.2; the byte-for-byte DEF comparison of each release run
   * - M2. The bench wrote the reset value of ``TICK_DIV`` in four places, so a patch of one of them would
       fail ``reset_min`` and ``axi_reset`` on a correct design.
     - serious
     - One bench constant, ``TICK_DIV_RESET``, which release 1.3's bench patch alone changes, with the
       model's reset value in the model patch. The register map gives the ``ID`` and reset value of each
       release.
     - ``make release-bench``: the ``config``, ``axi_reset``, ``reset_min`` and ``tap_reset`` runs of releases
       1.1.1 and 1.3.1 on their RTL and routed netlists (releases 1.1 and 1.3 in run r17), and ``make
       release-bench-cases``; sign-off's bench and gate-level runs on ``cna_top_1333_eco``
   * - M3. The minimal fix of ``check_counters`` broke release 1.1's bench patch, the check after a clear
       had the same race, the stall compare was live too, the header counts' edge is less 4, and the bench
       kept no drop history.
     - serious
     - ``eco/tb.patch`` made again in the same change with a stall history, one window for every read
       after a clear, the header counts at less 4, and a drop history.
     - ``make bench-probe`` (464 runs over seeds 1 to 8 at 0.75 ns and 0.8 ns on releases 1.0 and 1.1, and
       four ``tck`` phases); ``make bench-cases``; sign-off's bench on all five levels (run r14)
   * - M4. The ``ID``'s new bit on ``read_value_q[1]``, the grade top's tightest path, would cost an OR stage
       that a metal-only change cannot repair.
     - serious
     - The bit joins at the AXI read data register, ahead of its first hold buffer, and the RTL patch has
       the same form.
     - sign-off's setup at SS in ``func`` and ``bist`` and equivalence on ``cna_top_1333_eco`` (run r17:
       both pass, ``rdata_q[1]`` at +217 ps in the flow's timing)
   * - M5. The grade's checks deleted every spare cell from the netlist that equivalence compares and failed
       any spare with a connected output.
     - minor
     - Both take the change's used spares: equivalence keeps them and the ties of their groups, and the
       spare-cell check lists used and remaining spares and holds only the unused ones to the tie and
       open-output rules.
     - ``make eco13-checks`` (run r17: equivalent; 11 spare cells and one tie used) and the cases
       ``eco13-spare-cells-cases``, ``eco13-drop-cases`` and ``eco13-equiv-unkept``

Review of release 1.4
---------------------

Release 1.4 implements release 1.1's function again at both levels for less logic power, as a drop-in
replacement for release 1.1. Its plan was reviewed against the requirements and the rest of the plan by a
reviewer who had no part in it, with the sign-off command's help on power, goals, levels and limits, before
the levels were built. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1. The slice must lose 0.85 mW, 3 % of its total. An estimate that tracks sign-off within a few
       percent has an error as large as the cut, one that reads the kit's regfile view counts up to 8.9 mW a
       regfile, and at placement there is no tree, hold fix or routed wire.
     - serious
     - The flow reports logic power alone, with sign-off's regfile view at the typical corner, calibrated on
       release 1.1's routed slice to within 0.1 mW of sign-off's logic figure. Levers are judged by the
       difference of two runs at a stage that can show them, and kept only after a sign-off power run on a
       routed database.
     - run r21 (8.518 mW against 8.437 on release 1.1's slice); each lever's sign-off power run in run r22
   * - P2. A goal on the top's total counts a slice miss eight times: a top that meets its own goal could be
       listed for a miss that no work on the top can fix.
     - serious
     - Both goals are on logic power, ``power_mw`` less ``macro_power_mw`` (the regfiles in the slice, the
       slices at the top): 7.6 mW and 9.2 mW. The total is reported.
     - the goals of ``cna_slice_lp`` and ``cna_top_lp`` (signoff/cna_slice_lp.limits.toml and
       signoff/cna_top_lp.limits.toml)
   * - P3. Equivalence proves the netlist equal to the patched RTL, not the patch equal to release 1.1. An
       enable that gated the write-back history on header write-backs alone would let a header forward a
       flushed entry's bitmap.
     - serious
     - Each new enable is proved on release 1.1's RTL to leave its registers unchanged while it is low, and
       each patched module is proved equivalent to release 1.1's with registers paired by name. The patch
       adds no enable to the write-back history.
     - ``make lp-enable-proofs`` and ``make lp-enable-proof-cases``, in CI and the release run
   * - P4. CI and the release run grow with no budget: two more full-size lanes give about 43 minutes of CI,
       and eight configurations side by side would need about 49 GB of the machine's 47.
     - serious
     - The new pair runs after the other six in ``make signoff``, with the slice beside its project checks.
       CI builds both levels, runs no power estimate, and is measured alone. Synthesis with clock gates
       takes seconds, so CI synthesizes both levels rather than reuse release 1.1's netlists.
     - run r24 (CI alone); the release record, with the run's time and memory peak
