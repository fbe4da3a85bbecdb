Choiseul-CNA design plan
========================

Choiseul-CNA is the receive congestion-notification aggregator of an 800 Gb/s RDMA NIC. The NIC sprays each
connection over many paths, and the block tells the senders which paths are congested. Every parsed receive
header updates the mark and trim estimates of its connection's paths, returns an echo with the coolest path
to the ACK generator, and may raise a notification for the transmit scheduler. The block is built in ASAP7
for a 1.25 GHz core clock, because 800 Gb/s of minimum frames is 1.19 Gpps and one connection can carry the
whole port. The ports, formats and registers are specified in the Choiseul-CNA interface document; this plan
gives the structure, the clocking, the floorplan and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Planned cells
     - Macros
   * - slice
     - ``cna_slice``
     - 256 connections, estimator lanes, forwarding, coalescer, picker, flush, BIST engine
     - 13,398 at synthesis of the frozen RTL (35,000 in the specification's estimate)
     - 10 ``fakeregfile_128x64``
   * - top
     - ``cna_top``
     - steering, time base, echo merge, notification merge, AXI4-Lite registers and counters, clocks and
       resets, TAP, BIST controller
     - 13,907 own at synthesis of the frozen RTL (30,000 in the specification's estimate)
     - 8 slices

The slice is hardened once and placed eight times. The top instantiates it with no parameter override, so
nothing in a slice depends on its position, and the top adds the slice number to echoes and notifications.
The sizing parameter ``PATHS`` is 16 (allowed range 6 to 24). Synthesis gives about 40 % of the
specification's estimate of cells, and ``PATHS`` stays at 16 because it is the largest value that keeps ten macros a slice. A path word is 16 x ``PATHS`` bits in
2 x ceil(16 x ``PATHS`` / 64) macros of two 128-row banks, so the slice keeps ten macros for ``PATHS`` from
13 to 16. The notification's bitmap field stays 32 bits at every setting.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port, west edge
     - 0.8 ns (func, bist), 10 ns (shift, capture)
     - slices, steering, merge, counters, BIST engines and controller
   * - ``axi_clk``
     - ``clk`` divided by two, created on the buffer after the divider register
     - 1.6 ns
     - AXI4-Lite slave and configuration registers
   * - ``axi_aclk``
     - output port, forwarded from the AXI registers' branch
     - 1.6 ns
     - the AXI master outside
   * - ``tck``
     - port, north edge
     - 20 ns, asynchronous
     - TAP

``axi_clk`` is synchronous to ``clk``, so paths between them are timed normally. Its phase depends on
which reset is released first, so the block forwards it on ``axi_aclk`` and the AXI ports are timed against
that forwarded clock at its pin. In shift and capture a clock mux selected by ``test_mode`` clocks the AXI
registers from ``clk``.

Each reset is asserted asynchronously into a two-stage synchronizer and then passes two plain registers on
its clock. Every synchronous reset and the divider hold come from the plain copies, so the assertion of a
reset reaches the logic at a clock edge and never inside a setup window. ``axi_rst_n`` is synchronized on
both ``axi_clk`` and ``clk``. The divider is held only while both ``clk``-side copies are asserted, so either
reset alone leaves ``axi_clk`` running, and whichever is released first restarts it while the AXI
synchronizer is still asserted, which gives the AXI registers their reset edges. The AXI transfer outputs are
forced low by the asynchronously asserted AXI synchronizer output as well, so they are low while
``axi_aclk`` is stopped. Logic uses synchronous resets only, because no ASAP7 scan flip-flop has an
asynchronous reset. The least reset lengths are 16 ``clk`` cycles: two synchronizer stages, two plain
registers, the per-slice reset copy and the eleven pipeline stages that must be cleared fit within them with
margin, and for ``axi_rst_n`` they give eight ``axi_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0.8 ns
     - 0
     - 0
     - functional paths, BIST paths idle by case analysis
   * - ``bist``
     - 0.8 ns
     - 0
     - 0
     - BIST engines to and from every macro at speed
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - scan shift and lockup latches
   * - ``capture``
     - 10 ns
     - 1
     - free
     - functional paths at the tester's clock

Slice pipeline
--------------

Cycle numbers count from the edge that captures the header at the slice boundary.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - 0
     - ``in``
     - header and tick from the top; a flush takes an idle slot
   * - 1
     - (macro)
     - read address to the ten macros
   * - 2
     - ``rd``
     - path word, coalescer entry and the entry's valid flag registered
   * - 3
     - ``prep``
     - forwarding select from older operations, decay shift, increment decode, coalescer decision inputs
   * - 4
     - ``upd``
     - decay and count of every lane and the coalescer decision: the one-cycle loop
   * - 5
     - ``pick``
     - first half of the coolest-path tree; the macros sample the write-back of ``upd``
   * - 6
     - ``out``
     - second half of the tree; echo and notification formed

An operation k cycles behind another of the same connection reads the macros at edge 1 + k and so sees the
write of edge 5 only for k of 5 or more. Forwarding covers k = 1 to 4: at k = 1 the loop selects the ``upd``
register itself, and at k = 2, 3 and 4 ``prep`` selects ``upd`` or one of two write-back history registers,
youngest first. The last-update time travels with the word, so every case's decay shift is known in
``prep``. The loop is then a 2:1 mux, an 8-bit right shift by 0 to 8 and an 8-bit saturating add in each
lane, and its select, shift and increment registers are copied per macro column so that no broadcast wire
lies in it. The coalescer decides inside the loop, so the ``upd`` entry already holds the decision and a
second header one or two cycles behind cannot raise a duplicate notification. ``prep`` computes the interval
test against the forwarded notify time and against the time of the operation one cycle ahead, and the loop
selects with that operation's notify bit. The credit counter is updated every cycle and ``prep`` registers
whether one and whether two credits are free.

Top datapath and echo latency
-----------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - n
     - west edge, middle
     - ``hdr_`` input register
   * - n + 1
     - west strip, beside each slice
     - steering decode, per-slice valid and tick
   * - n + 2 to n + 8
     - slice
     - ``in`` to ``out``
   * - n + 9
     - east strip
     - per-half echo OR and slice number
   * - n + 10
     - east edge, middle
     - ``echo_`` output register

The receiver samples the echo at edge n + 11, so the latency is 11 cycles against the limit of 15, and is
the same for every slice because every spine stage has the same depth for every slice. Four spare cycles
remain for a stage that placement shows to be needed. Notifications leave each slice through a two-entry
skid buffer in the east strip, then a round-robin arbiter and an output skid buffer at the east edge. The
output register loads when ``ntf_ready`` is high or ``ntf_valid`` is low, so ``ntf_ready`` drives its load
enable straight from the pin within 800 - 440 - 25 = 335 ps. Only the ready toward the arbiter is
registered.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Fact
     - Value
   * - macro
     - ``fakeregfile_128x64``, one read and one write port, both clocked by ``clk``
   * - size
     - 8.36 x 33.6 um, signal pins on M4 along one 33.6 um edge
   * - timing
     - clock to read data 218 ps, setup and hold 50 ps, typical view only (10 % derate; figures are
       estimates)
   * - views
     - LEF and Liberty from the kit, the project's own simulation model, no GDS (a black box for DRC and LVS)
   * - per slice
     - 8 path-word macros (4 columns x 2 banks) and 2 coalescer macros (2 banks)

Each macro sits behind a wrapper with the BIST input mux and the read comparator, and its read data is
registered next to its pin edge. The macros stand upright (R0 or MY), never turned by 90 degrees, because
the transistors of a FinFET process have one fixed gate direction.

Floorplan
---------

The slice's ten macros stand in one row across the slice as five pairs, the four path-word columns from
west to east and the coalescer pair at the east end. In each pair bank 0 is mirrored (MY, pins east) and
bank 1 upright (R0, pins west), so both face a pin channel between them, and the column's four lanes are
placed in that channel and in the rows above and below it. Every lane's loop then stays within one stripe
about 24 um wide. Headers enter on the west and echoes and notifications leave on the east, as the data
flows. The backs of neighbouring pairs stand 0.44 um apart, which keeps their obstructions clear of each
other.

The outline follows the placed cell area of the frozen netlist and the specification's 4:1 rectangle, with
the slice at 63 % of its core less the macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - slice logic area
     - 3,960 um\ :sup:`2`
     - 2,477 um\ :sup:`2` of cells placed from the frozen netlist at 206 rows / 0.63 = 3,932 um\ :sup:`2`,
       rounded up to whole rows
   * - slice
     - 120.5 x 56.2 um (208 rows), 6,769 um\ :sup:`2`
     - the logic area plus 2,809 um\ :sup:`2` of macros; the width is ten macros of 8.36 um and five pin
       channels
   * - pin channel
     - 7.0 um
     - the pair pitch of 24.19 um, on a 0.432 um grid, less two macros and the 0.44 um between the backs of
       neighbouring pairs
   * - slice pitch in the die
     - 64.8 um
     - 15 x 4.32 um, so that the rows and M4 tracks of both levels line up
   * - channels between slices
     - 8.6 um
     - 64.8 - 56.2, at most 10 um
   * - west strip
     - 5.2 um
     - header spine, steering registers
   * - east strip
     - 12.3 um
     - echo spine, notification skid buffers, and the echo and notification buses of three slices past the
       fourth on M3, M5 and M7
   * - north band
     - 29.2 um
     - AXI, configuration, counters, TAP, BIST controller, scan ports
   * - die
     - 138.0 x 538.9 um, 3.90:1
     - 8 slices at a 64.8 um pitch and the north band; the slice width plus the strips

The first outline (150 x 70 um a slice, 163 x 646 um die) assumed 35,000 cells a slice. The first
synthesis gave about a third of that, and an outline derived for 150 um of width made the die only 2.7:1
(run r02), so the slice was narrowed until the die came to 4:1 (run r03). Routing the top then needed a
wider east strip for the buses of the slices past the fourth (run r04), which set the die at 3.90:1. The
slice then placed at 64.1 % (run r05). The placed area moves with the outline (2,431 to 2,477 um\ :sup:`2`
of the same netlist), so the slice was given four more rows, which the channels between slices take from 9.7
to 8.6 um at the same pitch. A slice's utilization is its placed standard-cell area over its
core area less the macros. The slices stand in one column, slice 0 at the south, header
side west and echo side east, as the ports do. Slice pins: ``clk``, ``reset``, ``tick`` and ``hdr_`` on the
west edge, ``echo_`` and ``ntf_`` on the east edge, configuration, BIST and scan pins on the north edge, on M4
and M5. The top's signals cross the slices only on M7, which is vertical, and cross the die from west to east
only in the channels. Every row segment of the strips and channels has a tap.

The slice's south and north rails and the 90 via stacks on them lie half outside its outline, by 9 nm on M1
and M2, 17 nm on M3 and 12 nm on M4 and M5, and its abstract's obstructions stop at the outline, which keeps
them off the pins on its edges. After detailed routing, the top's route mend stage places that metal, read
from the slice's GDS, as obstructions for the router's own check, and routes again each net that comes too
close to it (the README, section Checks that stand in for sign-off). Release 1.4's flow has its own repair
stage instead (Routing).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside at 0.8 ns
   * - header in
     - 320 ps
     - 480 ps less 25 ps uncertainty to the port register
   * - echo out
     - 360 ps
     - 415 ps from the output register
   * - notification out, ``ntf_ready`` in
     - 440 ps
     - 335 ps each
   * - AXI4-Lite
     - 800 ps of 1.6 ns, against ``axi_aclk`` at its pin
     - 775 ps
   * - TAP, scan
     - 40 % of the period
     - 60 % less uncertainty
   * - ``scan_out[71:8]``, the slices' chains
     - 40 % of the period before the rising edge
     - 1 ns from the falling edge that launches them, less uncertainty: 500 ps in the slice, 500 ps at the top

The slice's own budgets follow from its neighbours at the top: headers come from the steering register
beside its west edge and echoes go to the merge register in the east strip. They are given in the slice's
constraints with their derivation.

Clock and power structure
-------------------------

``clk`` enters at the middle of the west edge. A root buffer there drives two spine buffers on M7 in the
west strip, one for the four southern slices and one for the four northern ones, and each spine drives a tap
buffer beside each of its slices' ``clk`` pins, so every slice's clock passes the same three buffers. The
top's own registers hang on one tree below a core buffer at the port, which the tree builder balances as a
whole, so the registers on port paths share one arrival. Delay buffers ahead of the core buffer bring the
top's mean register arrival to the slices' mean register arrival, which is their pins' arrival plus the
slice's own mean latency from its sign-off run (152 ps at SS, 88 ps at FF), so the registers on both sides of
each boundary see the same edge. The macros' clock pins hang on the register tree.

The slice grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its power pins. The top grid
has M7, M8 and M9 straps over the whole die, M7 joined to every slice's M6 straps. M8 and M9 carry no signal.
Bumps lie at a 50 um pitch over the block with VDD and VSS alternating as a checkerboard, so each rail's
nearest own bump is 71 um away, and sign-off feeds each rail only at its bumps. The drop target of 3 % at
1.25 times the workload's power is 2.4 % at the workload's power, shared as 2.0 % for the top's grid and
0.4 % inside a slice, because the two levels' drops add. At about 250 mW on 0.1 mm\ :sup:`2` (the macros
alone 160 mW at the estimated 2.0 mW each) the upper grid is sized by an early drop run of the top.

The specification takes 2.0 mW a regfile. The kit's regfile view carries power tables of its own, which gave
about 8.9 mW a regfile at the workload (run r05), so sign-off reads a copy of that view with its power groups
removed and adds the 2.0 mW to each regfile. The copy is written into the build folder from the installed kit
file by ``make regfile-view``; timing and pins are the kit's. With it the slice draws 28.3 mW at the
workload, against 96.9 mW with the kit's power tables.

Test
----

Each level has eight scan chains, balanced within 2 % of one another in length, stitched in placement
order after global placement: 72 at the boundary. Flip-flops are swapped for ``SDFHx*`` after the
floorplan. The TAP, the reset synchronizers and the divider are not scanned. A chain that crosses between the
``clk`` and ``axi_clk`` branches gets a ``DLLx1`` lockup latch, and every slice chain ends in one before its
``scan_out``. Clock gates are ``ICGx*`` cells behind a wrapper with the test enable driven by ``scan_en``.

The slices' chains reach the north ports as follows. Each slice's eight scan outputs travel to the north band
on that slice's own BIST fail wires: in shift the feed registers at the slice's north edge pass the slice's
``scan_out[k]`` in place of fail bit k, selected by ``scan_en``, and an AND gate with ``scan_en`` beside the
BIST controller's register for that fail bit takes bit k of slice s to ``scan_out[8 + 8s + k]``. Fail bits 8 and 9 carry nothing in shift.
Each slice's ``scan_out[k]`` pin stands beside its ``bist_fail[k]`` pin. The scan inputs keep feeds of their
own from the north ports, each behind an AND gate with ``scan_en`` at the port, because no functional wire
runs from the north band to one slice alone: configuration reaches the feed registers of all eight slices on
one shared bus. Both sets of gates hold the feeds low at speed, and they stand in the RTL.

Scan wiring is the wire that carries scan data: the chains' own stitching from each scan output or lockup
latch to the next scan input, the lockup latches' nets, and the nets between a level's scan ports and its
chains, the top's feeds to and from the slices' pins included. A functional wire that also carries scan data
in shift counts as functional wire. The scan-enable and test-mode trees reach every scan flop whatever the
chain order, so they are reported beside the share and are not part of it. The slice's scan-enable tree is
3.5 % of its wire, close to the least Steiner length of its 3,700 sinks, and its scan wiring 1.35 % (run
r06). At the top the 64 input feeds run from the north edge down the 4:1 outline to the slices and are
17.8 mm, and the BIST controller's fail registers, where the shared fail wires end, stand mid-die, so the top
misses the 4 % target at 12.9 % of its 0.32 m (run r06, with the attempts in its record).

BIST runs March C- (10 operations per row) over each slice's ten macros in parallel at 1.25 GHz and takes 805
cycles from its start to done. The TAP's request is a level: a rise starts a run and a fall during a run
aborts it, so a TAP reset cannot start BIST, and a core reset takes the request as already seen, so it cannot
either.

Release 1.1 ECO
---------------

Release 1.1 adds ``NTF_STALL_COUNT`` at 0x03C and raises ``ID`` to 0x434E_0101, at the top only, as an ECO
on the final top of release 1.0. Release 1.0's RTL, scripts and constraints stay as they are, and ``make``
rebuilds its top byte for byte. The RTL change and the bench change are patches in ``eco/``, applied to
copies under ``build/eco/src/``.

The stall is formed in ``cna_counters`` from a registered copy of ``ntf_valid`` and the counters' registered
``taken`` event, so ``ntf_ready`` gains no load and the count keeps the read timing of ``NTF_COUNT``. The
counter is a seventh copy of the existing ones, a 16-bit low half with its carry held in a register. The
read mux gains the register, the write side's decode of the map's end (``LAST_WORD``) moves to 0x03C, and
bit 0 of ``ID`` is set.

The netlist delta comes from a synthesis of the patched RTL, compared register by register with release
1.0's by simulating both over the same random patterns. The 34 new registers (the count, its carry and the
registered valid) bring 145 cells copied from the new synthesis. The 34 registers whose logic changed (the
read value, the read error and the write error) keep their released logic, and 84 new cells extend it: the
decodes of word 0x00F and word 0, and a term for each bit of the read value. Equivalence with the new
synthesis proves the result. The new cells stand beside the logic they serve, the counter beside the
notification counter in the north-west of the north band, in sites freed from fill, with every start cell
locked. The new registers take a leaf buffer of their own from the branch that clocks the notification
counter, and open the top's eight chains right after each chain's input gate, four or five a chain, so the
chains run 515 to 516 flops.

.. list-table::
   :header-rows: 1

   * - Figure (run r08)
     - Value
   * - cells added
     - 337: 34 registers, 145 copied cells, 84 rectifying cells, 4 tap buffers, a clock leaf, 61 buffers from
       repair and 8 hold buffers; and 141 fill cells in the gaps left
   * - start cells moved, resized or removed
     - none, but 1,470 fill cells under new cells
   * - nets rerouted
     - 510: 337 new nets and 173 start nets whose pins changed or whose wires the router moved
   * - frozen
     - ports, pins, pin order, outline and placement kept

Release 1.1.1 is the same ECO made from release 1.1's sources with the TAP's reset mend (``tap_reset/``), in
which the instruction and ``BIST_CTRL`` clear at the rising ``tck`` edge that enters Test-Logic-Reset. The
delta then names six more changed registers, ``ir_q[4:0]`` and ``request_q``, and each keeps its released logic
behind one new gate: an AND5 decodes Select-IR-Scan with ``tms`` high, ``ir_q[0]`` takes it through an OR2
(IDCODE's 1), and ``ir_q[4:1]`` and ``request_q`` its inverse through AND2s. The delta is taken from a synthesis of
release 1.1's RTL, as release 1.1's was, so the rest of the change is release 1.1's; one from a synthesis of
the mended RTL brought other cells and tap buffers and missed flat timing by 5.8 ps on ``ntf_valid``. The ECO
adds 349 cells (at most 400), moves none and reroutes 536 nets (at most 600), and its netlist is equivalent
to a synthesis of the mended RTL (run r25). Release 1.1.1 replaces release 1.1; the layout of release 1.1 itself is built at commit
e71ace1.

Speed grade 1333 (release 1.2)
------------------------------

Release 1.2 is a second speed grade of release 1.1, at a 0.75 ns core clock (1.333 GHz) at SS (0.63 V,
100 C). Its RTL is release 1.1's, ``rtl/`` with ``eco/rtl.patch`` applied to a copy, so the ports, the
registers and the echo latency of 11 cycles are unchanged. Both levels are implemented again, with spare
cells, and are signed off as ``cna_slice_1333`` and ``cna_top_1333`` (``signoff/cna_slice_1333.toml`` and
``signoff/cna_top_1333.toml``, each including its locked limits in ``signoff/cna_slice_1333.limits.toml`` or
``signoff/cna_top_1333.limits.toml``). Releases 1.0 and 1.1 are built and signed off as before.

``clk`` runs at 0.75 ns in ``func`` and ``bist`` and at 10 ns in ``shift`` and ``capture``, ``axi_clk`` and
``axi_aclk`` at 1.5 ns (``clk`` divided by two), and ``tck`` at 20 ns. Uncertainty and derates are the
release's: 25 ps for setup, 8 ps for hold, 5 % on-chip variation, and 10 % on the regfiles and on the slice's
timing view. Each level's constraints for the grade (``constraints/cna_slice_1333/``,
``constraints/cna_top_1333/``) set ``clk_period`` to 750 and source the release's ``clocks.sdc`` and
``ports.sdc``. The top's crossings are bounded to 750 ps in every mode, and shift and capture otherwise keep
the release's 10 ns constraints.

``make grade`` builds both levels of the grade through GDS under ``build/g1333``, ``make grade-checks`` and
``make grade-flat-timing`` run the project's checks and flat timing on them, and ``make handoff-1333`` writes
their views. ``make signoff`` builds release 1.0, the ECO of release 1.1 and the grade, and runs the sign-off
command on all five configurations.

Budgets at 0.75 ns
~~~~~~~~~~~~~~~~~~

The budgets outside the block stay in ps, because the parser, the ACK generator and the scheduler do not move
closer when the clock is faster. The block's part therefore loses the whole 50 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside at 0.75 ns
   * - header in
     - 320 ps
     - 750 - 320 - 25 = 405 ps to the port register
   * - echo out
     - 360 ps
     - 750 - 360 - 25 = 365 ps from the output register
   * - notification out, ``ntf_ready`` in
     - 440 ps
     - 750 - 440 - 25 = 285 ps each, ``ntf_ready`` to the output register's load enable
   * - AXI4-Lite
     - 800 ps of 1.5 ns, against ``axi_aclk`` at its pin
     - 1500 - 800 - 25 = 675 ps
   * - TAP, scan
     - 40 % of the period
     - 60 % less uncertainty
   * - ``scan_out[71:8]``, the slices' chains
     - 40 % of the period before the rising edge
     - 1 ns from the falling edge that launches them, less uncertainty: 500 ps in the slice, 500 ps at the top

The slice's own budgets (``constraints/cna_slice/ports.sdc``) also stay in ps, so the slice keeps 50 ps
less of each cycle inside. The flows keep the release's hold margins, 16 ps in the slice and 20 ps at the
top, so that flat timing meets hold across the slice boundary.

Synthesis and repair use RVT, LVT and SLVT cells, and SLVT stays at most 35 % of each level's cells. The drop
is shared as in the release, 2.0 % for the top and 0.4 % inside a slice of the 3 % target at 1.25 times the
workload's power (2.4 % at the workload's power). It is judged at the grade's own workload power at
1.333 GHz, with each regfile at 2.0 mW.

Echo spine and AXI read
~~~~~~~~~~~~~~~~~~~~~~~

At 1.25 GHz the worst path of the top ran from ``u_slice_7/echo_data[21]`` to its half's merge register
near the middle of the die, about 230 um, at +18.0 ps. At 0.75 ns it would miss by about 32 ps if it stood
as it was, and the fixed echo latency leaves no stage to add. The plan was to hold each half's echo merge
registers (``u_echo_merge.half_*_q``, edge n + 9) and its stage of the notification merge beside the middle
two slices of that half by placement regions, so that the far slice is about 100 um from them and the echo
output register at the middle of the east edge (edge n + 10) about 115 um further. Vertical runs over the
slices can use M7 only, because M6 is horizontal and is the slice's own top layer.

Each spine stage is estimated like the slice's budgets, from the slow corner's clock to output of 65 ps, a
BUFx4 pin driver of 52 ps, about 55 ps per 100 um of repeated M7 and a setup of 25 ps, all derated by 5 %,
with the slice's 40 ps for the OR of four slices' echoes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Length
     - Wire
     - Estimate
     - Cycle less uncertainty
   * - slice's ``out`` register to half register
     - about 100 um
     - 55 ps
     - (65 + 52 + 55 + 40 + 25) x 1.05 = 249 ps
     - 725 ps
   * - half register to echo output register
     - about 115 um
     - 63 ps
     - (65 + 52 + 63 + 25) x 1.05 = 215 ps
     - 725 ps

For the release's 230 um path the same estimate is (65 + 52 + 127 + 40 + 25) x 1.05 = 324 ps, yet that path
measured only 18.0 ps of slack at 0.8 ns, because 343 ps of it lie in the slice's timing view between its
clock pin and ``echo_data``. Every placement with the regions failed global routing: the registers pulled
their logic and the repair's buffer chains into the 12.3 um east strip beside the slices' pins, which
carries the echo and notification buses, so that each bus crossed the same rows of the strip two or three
times (run r11). Placed as in the release, the grade's top routes, and the far slice's echo meets with the
margin given under Figures, since at 0.75 ns the repair buffers the wire better and the placer puts the
north half's registers 15 um nearer. The regions are therefore not used.

The worst path of the top at 0.75 ns is the AXI read instead. ``read_word_q`` is on the divided clock, whose
branch reaches its registers about 300 ps after the core registers' clock, and ``read_value_q`` takes the
read value at the next clk edge (``clk_phase``). The 32 ``read_value_q`` registers take their clock two
delay buffers later (``clock_delays``), which the read value's own paths to ``rdata_q`` on the divided clock
can spare.

Spare cells
~~~~~~~~~~~

Both levels of the grade carry spare cells in groups of eight, all RVT:

- two ``INVx1``
- ``NAND2x1``, ``NOR2x1`` and ``AOI22x1``
- ``AO22x1``, which serves as the multiplexer with the group's second inverter on its select, because the kit
  has no MUX2
- ``BUFx2``
- an ``SDFHx1`` scan flip-flop

Each group has its own ``TIELOx1`` and ``TIEHIx1``. The NAND2's inputs are tied high and every other input
low, every output is left open and no spare flip-flop is in a chain. Cell
names start with ``spare_``. A group fills two adjacent rows, 2.0 um wide, and the groups are spread by area
over the slice's pin channels and the rows north and south of the regfiles, and over the top's west and east
strips, the channels between the slices and the north band, with at least one group every 90 um along the
top's narrow strips. They are placed FIXED after the power grid, before the scan swap and global placement,
and marked DoNotTouch, so placement and repair neither move nor remove them. The slice takes 20 groups and
the top 33, about 1 % of each level's standard cells. ``make grade-spare-cells`` checks the count (0.75 to
1.5 % of the other standard cells), the mix, the spread (a group within 25 um of every function cell in the
slice and within 60 um at the top), the tie-offs and the chains on each routed level.

Layout settings
~~~~~~~~~~~~~~~

The grade's layout settings are read after the level's own (``flow/cna_slice_1333.tcl``,
``flow/cna_top_1333.tcl``). They differ from release 1.1's as follows.

.. list-table::
   :header-rows: 1

   * - Setting
     - Level
     - Reason
   * - ``clock_delays``
     - top
     - The AXI read from the divided clock's ``read_word_q`` to ``read_value_q`` on clk, as above
   * - ``setup_margin``
     - top
     - Sign-off read the far slice's echo into its half's merge register 6 ps worse than the flow's own
       timing (-0.7 ps), so setup repair after the tree keeps 15 ps
   * - ``spare_*``, ``scan_spare_cells``
     - slice, top
     - Spare cells, so that a late logic fix of the grade can be made in the metal layers alone, and their
       flops kept out of the chains

The slice's latency that the top's tree waits for (``block_clock_latency``) stays the release's 152 ps at SS
and 88 ps at FF. Scaled by the grade slice's clock latency, 18 ps below the release slice's, it made the
top's registers 18 ps earlier and the AXI read miss by 79 ps after the tree. Flat timing of the grade's top
with its slices judges the result.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (run r12)
     - Slice
     - Top
   * - worst setup slack
     - +24.4 ps (``func`` at SS)
     - +8.7 ps (``func`` at SS); flat +17.2 ps
   * - worst hold slack
     - +12.0 ps (``shift`` at FF)
     - +15.3 ps (FF); flat +14.2 ps
   * - power at the workload
     - 28.9 mW
     - 241.9 mW with the slices
   * - static drop
     - 0.21 %
     - 1.54 %
   * - RVT, LVT, SLVT share of cells
     - 75.2 %, 18.6 %, 6.2 %
     - 84.7 %, 7.7 %, 7.5 %
   * - spare cells
     - 160 in 20 groups, with 40 tie cells, 1.01 % of the other standard cells
     - 264 in 33 groups, with 66 tie cells, 1.03 % of the other standard cells
   * - cells
     - 13,742 synthesized, 16,119 placed
     - 14,088 synthesized, 26,070 placed
   * - area
     - 6,769 um\ :sup:`2`, 62.8 % utilization at placement and 0.54 % of spare cells besides
     - 74,384 um\ :sup:`2`, 15.7 % utilization at placement and 0.17 % of spare cells besides

Metal-only ECO of the grade (release 1.3)
-----------------------------------------

Release 1.3 gives the 1.333 GHz grade its own ``ID`` (0x434E_0103) and a reset value of 132 for ``TICK_DIV``,
so that its reset tick is 133 cycles, 99.75 ns. It is made as a revision of a block whose base layers are
taped out: a metal-only ECO on the grade's routed top, ``cna_top_1333_eco``, with the grade's spare cells and
its own slice unchanged. Every cell, its place and the fill stay those of release 1.2.

The sources are release 1.1's patched copy with the patches of ``eco/1.3`` applied into a copy of their own
(``make eco13-sources``, under ``build/eco13/src``). The RTL patch changes ``TICK_DIV_RESET`` in
``cna_axi_regs``, which resets both the AXI-domain register and its core-domain copy (bits 3 to 7 of each,
ten flip-flop inputs), and adds the ``ID``'s bit 1 at the AXI read data register, when ``read_word_q``
addresses ``ID`` and the read is taken. The bit stays out of ``read_value_q``, the grade top's tightest path,
and the RTL is written in the same form as the gate change so that equivalence pairs register for register.
The bench patch changes the bench's ``TICK_DIV_RESET`` and expected ``ID``, and the model patch the model's
reset value. Release 1.1's ECO and the grade take their two patches by name, and ``make
release-unchanged-check`` compares release 1.1's patched sources and the routed DEFs of releases 1.0 and 1.2
with committed sums.

The change was found by synthesizing the patched RTL as the grade's top (``make eco13-synth``): only the
eleven target registers differ. The gates are chosen by hand and written as data in ``eco/1.3/gates.tsv``,
one row an instance with the nets that its pins take and a reason. ``make eco13-gates-check`` applies the
table to the routed netlist in memory and simulates each target register's cone over every input value
against the new synthesis. Gates that the reset term shares with other registers are not moved, and every
net that gains or loses a pin has its start wires on M1 to M4 only (``make eco13-reach``), so that the masks
from V4 up can be held.

The eleven registers sit together at the west end of the channel between slices 6 and 7, and the core
copies' D nets run down the strip west of slice 6. Within 60 um there are groups 12 (25 um east along the
channel), 32 (in the 5.2 um strip west of slice 7) and 22 (in the north band, for ``rdata_q[1]``); group 13
is 92 um east. Four of the five core copies' D nets have wires on M5 to M7, so their drivers stay and become
inverters or buffers of a new term, and each bit needs one two-input term. Group 12 holds four two-input
cells and two inverters, one two-input cell short of the change's needs besides bit 7's AXI term. Group 32
cannot help: no M3 track of the strip is free from the channel to the group, and every table that sent bit
7's terms there left a short at the strip's entry (run r16). The table therefore gives bit 7's AXI term,
whose path has 1.27 ns of setup slack, to group 13, and frees one more gate near the registers: ``_17569_``,
an AO21 of a counter bit 25 um east of them, whose path has 0.45 ns of setup slack and whose nets lie on M1
to M3, hands its function to group 13's AO22 and serves bit 4. Bit 7's core copy, with the least setup slack
of the five, keeps a gate beside its own.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``tick_div_q[3]``, ``[4]``, ``[6]``
     - each AO221 takes the write enable without the reset (``spare_12_nand2`` and ``spare_12_inverter``)
       on its data term, and its reset term is tied low
   * - ``tick_div_q[5]``
     - the OAI22 takes the inverted write enable
   * - ``tick_div_q[7]``
     - the AO32 takes the value or the reset (``spare_13_nor2`` and ``spare_13_inverter``, in group 13)
       while no write
   * - ``core_tick_div[3]``, ``[5]``
     - each NAND2 keeps its D net and becomes an inverter of a new term from a spare (``spare_12_aoi22``,
       and ``spare_12_mux2`` as an OR2 with hold from ``spare_12_inverter_2``)
   * - ``core_tick_div[4]``
     - its NAND2 keeps its D net and inverts ``_17569_``, the AO21 as an OR2 of hold and the register's QN
   * - ``core_tick_div[6]``
     - ``spare_12_nor2`` drives its D net directly, which frees bit 6's NAND2
   * - ``core_tick_div[7]``
     - the AND2 keeps its D net and buffers bit 6's freed NAND2, which takes hold and the register's QN
   * - ``u_counters.count_q[210]``
     - unchanged in function: ``spare_13_mux2`` in group 13 takes over its AO21 ``_17569_``
   * - ``rdata_q[1]``
     - ``spare_22_nor2`` and ``spare_22_mux2`` OR the ``ID`` read into the input of the first hold buffer
       ahead of the register

The flow's stages (``make eco13``) run on the grade's final database. ``flow/eco_metal.tcl`` applies the table,
frees the used spares' inputs from their ties and removes the start wires of every touched net.
``flow/eco_metal_route.tcl`` routes those nets alone, on M2 to M4, in a session in which every other net's
wires are held as special wiring, because the router otherwise moves neighbours to make way.
``scripts/def_splice.py`` joins the new wires into the edited DEF, and ``flow/eco_metal_final.tcl`` writes the
final database, netlist and timing. The level's configuration (``signoff/cna_top_1333_eco.toml``) includes the
locked limits of ``cna_top_1333`` and holds ports, pins, pin order, outline, base layers and the clock tree
of the grade's final top, and the layers V4 to M9, with goals of no cell added, removed, moved or resized and
at most 37 nets rerouted, the table's own count (53 with release 1.3.1's table).

The change routes cleanly in one call of the router. The DEF differs from the grade's in 37 nets, and
only in their wires, all of which lie on M1 to M4 before and after. The masks that change are M1 to M4 and
V1 to V3; V4 to M9 are held. Eleven spare cells and one tie are used (six cells of group 12, three of 13,
two of 22), and 253 of the 264 spare cells remain.

.. image:: img/cna_top_1333_eco_change.png
   :width: 640

The change's wires alone over the channel between slices 6 and 7, from x 0 to 110 um (``make
eco13-picture``): the registers and their old gates at the west end, group 12 at x 35 um, the AXI term of bit 7
and the counter bit's AO21 in group 13 at x 102 um, and the core copies' D nets down the strip west of
slice 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade's top (release 1.2)
     - Changed top (release 1.3, run r17)
   * - setup, worst over the four modes at SS
     - +8.7 ps (run r15)
     - +8.7 ps
   * - hold, worst over the four modes at FF
     - +15.3 ps
     - +15.4 ps
   * - flat timing with the grade's slices, setup and hold
     - +17.2 ps, +14.2 ps
     - +16.5 ps, +14.2 ps
   * - tightest changed register, setup at SS (flow's extraction)
     - ``core_tick_div[5]`` +236.9 ps
     - ``core_tick_div[5]`` +22.5 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 37
   * - spare cells used, left
     - 0, 264
     - 11 and a tie, 253

Release 1.3.1 adds the TAP's reset mend to the same metal-only change, from a table of its own
(``eco/1.3.1/gates.tsv``) applied after release 1.3's. The grade's TAP clears the instruction and the
request through one hold term, ``_15124_`` (state neither Update-IR nor Test-Logic-Reset), which feeds the five
instruction AO32s and the request's OA332. Group 20 stands 5 um from the TAP's registers, and four of its
cells form the new term: a NAND2 and a NOR2 give state bits 1 and 0 low with ``tms`` high, the AO22 as an AND2
gives bit 3 low and bit 2 high, and the AOI22 clears the term in Select-IR-Scan with ``tms`` high as well as in
Update-IR and Test-Logic-Reset. The AO32s take it in place of ``_15124_``, and the OA332 takes it with the
Update-IR decode. Every net that the table touches lies on M1 to M4; a first table that took ``tms`` from
``net164``, whose wires reach M7, failed sign-off's frozen check on V4 to M7. The two tables use 15 spare cells
and reroute 53 nets, and the route has no violation.

Power recovery at 1.25 GHz (release 1.4)
----------------------------------------

Release 1.4 implements release 1.1's function again at both levels for less logic power, as a drop-in
replacement for release 1.1. Logic power is sign-off's ``power_mw`` less its ``macro_power_mw``, on the bench's
full-rate workload in func mode at the typical corner, with each regfile at 2.0 mW and, at the top, each slice
at its own run's power. The goals are 7.6 mW for the slice and 9.2 mW for the top's own logic, 10 % under
release 1.1's 8.45 mW and 10.24 mW (run r19). Everything else is release 1.1's target: timing in every mode
at SS and FF with the same clocks, uncertainty, OCV and port budgets, flat timing, the clock slew limits, the
SLVT share, the drop shares, scan, BIST, throughput and the echo latency.

The levels are ``cna_slice_lp`` and ``cna_top_lp``, built under ``build/lp`` by the flow's own scripts with the
settings of ``flow/cna_slice_lp.tcl`` and ``flow/cna_top_lp.tcl`` read over the release's
(``make lp``). Their sources are release 1.1's patched copy with the patches of ``lp/`` over it (``make
lp-sources``), and their constraints are those of releases 1.0 and 1.1 (``constraints/cna_slice`` and
``constraints/cna_top``). Release 1.1's patched copy here is release 1.1.1's, with the TAP's reset mend. The
top's flow takes a constraint file of its own, ``constraints/cna_top_lp/flow.sdc``, which times the slices'
scan outputs as the tester strobes them, 1 ns after the falling edge that launches them, as the second
rising edge of the core clock less 200 ps, so that repair buffers their long wires from the slices to the
north ports. The top meets them by +174.9 ps at SS in shift and capture (run r31). Its setup exception for
the slices' chain outputs into the BIST controller is named at the fail-wire select's scan input, the only
load of those outputs, rather than at the slices' pins: synthesis sees a slice as a box, and with the
exception at its pins took every register that feeds a slice to start an excepted path and gated none of
their clocks. The ECO's chain-head exceptions of ``constraints/cna_top_eco`` name wires that the ECO drew and
do not apply to a top that is placed anew.

Drop-in
~~~~~~~

The floorplan places every signal pin where release 1.1's routed DEF has it, from the tables
``lp/cna_slice.pins`` and ``lp/cna_top.pins`` (``make lp-pin-tables`` writes them from those DEFs). The outline,
the macro places and orientations and the power grid come from the same settings as release 1.1's. ``make
lp-dropin`` compares each level's routed DEF with release 1.1's (outline, each pin's layer, shape and place,
the pins' order along each edge, the macros, the grid's every shape and via, and the supply pins), and fails
on any difference. Left to the pin placer, 297 of the slice's 310 pins moved along their edges by up to 54 um
in a first build, which the check reported.

What the power goes into
~~~~~~~~~~~~~~~~~~~~~~~~

Run r21 breaks release 1.1's logic power down by group. Flip-flops draw 66 % of the slice's logic power
and 63 % of the top's, and the clock tree 29 % and 27 %. A flip-flop draws 1.4 to 1.6 uW whether its value
moves or not, and in the workload nearly every register changes in under 5 % of the cycles, but only the
BIST engine's registers had a gated clock. Combinational logic, hold and repair buffers make up the rest,
and leakage is 0.3 % at the typical corner, so the threshold mix is no lever for this goal.

The flow's estimate
~~~~~~~~~~~~~~~~~~~

``make power-lp_slice`` and ``power-lp_top`` report logic power at each stage (``flow/power.tcl``), from the
bench's workload simulated on the RTL (``make workload-activity``) and sign-off's regfile view, at the typical
corner. Flip-flops take their RTL register's activity by name, since the netlist is flat. On release 1.1's
routed slice the estimate reads 8.518 mW against sign-off's 8.437 mW (run r21). At placement the clock
tree is missing, so a lever that acts on the tree or the hold fix is judged after the tree or routing, and
every lever is kept only after a sign-off power run on a routed database.

Clock gates
~~~~~~~~~~~

Synthesis turns register enables into clock gates (``ICGx1``) where four or more bits share an enable, with
at most 16 bits behind one gate. The gates' test enable comes out of synthesis tied low, so the stage
``gate_test`` joins it to ``scan_en`` and the gated registers shift with the chains. At the top each gate's
output gets a tree of its own.

A first build gated every enable (run r22): 33 gates for 463 bits in the slice and 132 gates for 1,811 bits
at the top. The slice dropped to 7.51 to 7.72 mW, depending on the tree, but the top rose to 10.91 mW. Its
enables are high in 85 % of the cycles (the notification merge's skid buffers load whenever they are not
full), so the flip-flops saved only 0.25 mW, and the 132 trees drew 1.0 mW more. Gates are therefore put
only where the workload leaves the enable low, 61 gates for 823 bits in the slice and 70 for 714 bits at
the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Enable high
   * - slice
     - the notification FIFO's slots, the input's time counters
     - 1.2 %, 9 %
   * - slice
     - the valid flags, in 16 groups of 16 (RTL patch)
     - 3.6 %
   * - slice
     - the configuration copies and decay masks (RTL patch)
     - under 3 %, in reset
   * - top
     - the counters, the TAP
     - 26 %, 2 %
   * - top
     - the configuration delay line, the configuration copies at each slice's north edge (RTL patch)
     - in reset

The AXI read value (50 %) stays ungated at the top: its registers take the core clock behind the AXI clock's,
and the gate's later clock left that crossing 11 ps short in a trial.

RTL patch
~~~~~~~~~

Two register groups of the slice had no common enable. The 256 valid flags each had their own, and the
configuration copies (``decay_shift``, ``interval``, ``mark_weight``, ``trim_weight``, the decay masks and
each column's weights) loaded every cycle. ``lp/rtl.patch`` writes the flags in 16 groups of 16, each loading
on a clear or on a set in its group, and the copies with an enable that is high in reset and where the copy
differs from its source. The top's configuration delay line (``cna_config_pipe``, five stages of 37 bits)
takes the same enable, with the core reset as a new input, and so do the top's copies of the configuration at
each slice's north edge (``cna_feed``, 36 bits for each slice), on the core reset that they already had. The
next state of every register is release 1.1's.
The reset term starts the copies known in four-state simulation, where an unknown copy never compares unequal
to its source; without it the synthesized netlist failed four bench runs. The patch also makes ``ID`` read
0x434E_0104, and ``lp/tb.patch`` makes the bench expect it.

``make lp-enable-proofs`` proves on release 1.1's RTL that each register keeps its value in every cycle in
which its new enable is low (SBY, unbounded), and that each patched module, the slice and the top with their
units as boxes among them, is equivalent to release 1.1's with registers paired by name. ``make
lp-enable-proof-cases`` shows each proof failing on a wrong enable.

Routing
~~~~~~~

The counters' clock gates and their trees stand at the west end of the channel between slices 6 and 7, where
it meets the strip west of slice 7, in which release 1.3's change found one free M3 track. Global routing left
edges there over their tracks, and with release 1.1's adjustment of 0.25 the detailed router took 10 to 13
minutes to close them, twice with one violation left. The top's settings raise the adjustment to 0.35, and
the route closes in 2.2 minutes. A build without the counters' gates closed in under a minute, but would
give back 0.26 mW. The stage ``route_repair`` removes the wires of the nets that the router's last violations
name and routes them again with the rest held, at most three times; it cleared the one violation of an
earlier build in one round. The settings may name nets for it too, for a violation that only sign-off's deck
sees, such as a via beside the slice's own metal, which the slice's abstract does not show to the router.

Clock trunk and trees
~~~~~~~~~~~~~~~~~~~~~

The top's trunk (Clock and power structure) runs on M7 through the west strip, beside the steering registers
and the repair buffers of long wires, and the slew at the end of a long stretch follows their coupling, which
differs from one layout to the next: over the 145 um from the root to the south spine it reached 109 ps at
SS, against the tree's 70 ps. Release 1.4's top puts a repeater halfway from the root to each spine and a
branch buffer below each spine for each pair of slices, so that no stretch is longer than 75 um and every
slice's clock passes the same five buffers; the delay buffers ahead of the core buffer follow the later
slice clocks as before. The taps are BUFx4, as each drives only its slice's 12 fF clock pin.

The tree builder sizes each tree for its register pins alone, and without a bound the inputs of the core
clock's upper tree buffers at the far ends of long wires along the west strip reach up to 91 ps. The top's
trees are built with at most 100 um between two of their cells. The bound holds for each wire, not for a net:
one net of the upper tree ran from a BUFx12f in the middle of the die over 268 um to six leaf buffers out to
both edge strips, and its far leaf's input read 78 ps. So the flow splits, after the tree, each tree net
whose loads read over the target on the placement's estimate (``clock_net_split``): a copy of the net's
driver, fed from the driver's input, takes the loads on the slowest load's side of the driver, and stands in
the driver's row halfway to them. It split that one net, in one round, in run r29's layout; in the present
one no net reads over the target on the estimate, and none is split. Every pin of each mode's clock network
reads at most 66.2 ps at SS, at the input of a tree buffer, and the registers' clock pins at most 58.3 ps
(run r31).

The cures of the place-and-route tool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By default the place-and-route tool's repairs cure nets that switching neighbours may throw: from global
placement on they cut long wires and buffer the nets into or over hardened blocks for sharper edges. No limit
of the specification asks for these cures, and sign-off judges none of them; it times the extracted wires
and runs no noise analysis. At this top, whose wires run over and between the slices, a layout with the
cures carried 10,102 repair buffers (0.748 mW, run r27). Release 1.4's top turns the cures off in every stage
and has placement and repairs price power beside area and time (``tools/lp_top_layout.tcl``): its layout
carries 2,835 repair buffers (0.327 mW) among 19,139 cells and draws 8.991 mW of logic (run r31). Without the
cures, a net that runs over a slice or into one has no guard against a
glitch from its neighbours beyond its driver, and no check of the project or of sign-off looks for one. The
other levels keep the cures, as laid out. The attempts are in run r29's record.

Releases and runs
~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.2 stay buildable exactly, and so do release 1.1's patched sources, which the grade
implements. ``make release-unchanged-check`` compares those sources and design files and the four routed
DEFs of releases 1.0 and 1.2 with ``lp/released.sha256``, written from run r19's build, but release 1.0's top's
DEF from run r33's, since the route mend routes two of its nets again (the README, section Checks that stand
in for sign-off). Releases 1.1.1 and 1.3.1
replace releases 1.1 and 1.3, whose layouts are built at commit e71ace1. ``make signoff`` runs release 1.4's
pair after the other six configurations: the slice beside release 1.4's project checks, then the top, then
flat timing and the clock slew check, so that the memory peak of the three tops side by side does not grow.
CI builds both levels through detailed routing, with early and layout runs, the bench on the patched sources
and the project's checks, and estimates no power.

Figures
~~~~~~~

From the sign-off runs of run r23 (slice) and run r31 (top), against release 1.1's of run r19. Logic power is
sign-off's figure less the macros, at the workload at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, release 1.1
     - Slice, release 1.4
     - Top, release 1.1
     - Top, release 1.4
   * - logic power (goal)
     - 8.437 mW
     - 7.386 mW (7.6)
     - 10.237 mW
     - 8.991 mW (9.2)
   * - clock tree and gates
     - 2.419
     - 2.491
     - 2.750
     - 2.918
   * - flip-flops
     - 5.608
     - 4.456
     - 6.410
     - 5.363
   * - hold buffers
     - 0.020
     - 0.015
     - 0.045
     - 0.038
   * - repair and port buffers
     - 0.159
     - 0.166
     - 0.811
     - 0.374
   * - other logic and lockup latches
     - 0.231
     - 0.259
     - 0.221
     - 0.297
   * - leakage at TT, at SS 100 C
     - 0.023, 0.119 mW
     - 0.017, 0.105 mW
     - 0.041, 0.242 mW
     - 0.017, 0.101 mW
   * - total with the macros
     - 28.450 mW
     - 27.399 mW
     - 237.838 mW
     - 228.184 mW
   * - setup at SS, hold at FF, worst mode
     - +37.5 ps, +9.5 ps
     - +37.7 ps, +12.1 ps
     - +18.0 ps, +11.7 ps
     - +6.7 ps, +17.5 ps
   * - flat timing, setup and hold
     -
     -
     - +22.2 ps, +3.8 ps
     - +8.5 ps, +13.7 ps
   * - static drop at the workload
     - 0.23 %
     - 0.24 %
     - 1.52 %
     - 1.46 %
   * - slow-corner clock slew, 70 ps
     - 65.0 ps
     - 66.4 ps
     - 134.4 ps
     - 66.2 ps
   * - SLVT share of the cells
     - 8.2 %
     - 5.6 %
     - 8.2 %
     - 4.5 %

The slice meets its goal by 0.21 mW and the top its own by 0.21 mW. The top's last step was the gated
configuration copies at the slices' north edges (RTL patch), which took its flip-flops from 5.781 to
5.363 mW for 0.163 mW more in the clock tree and gates (run r31, against run r29's layout). Its notification
merge holds 2,250 flip-flops (3.47 mW) in skid buffers that load whenever they are not full, in 99.6 % of the
workload's cycles, and gates on exact data compares would take their enables from the slices' outputs, which
arrive too late for a clock gate, so synthesis leaves their multiplexers. The top's worst setup path at SS,
+6.7 ps, runs from the port ``ntf_ready`` through three hold buffers, which the port's input budget at FF
asks for, to that merge's output skid buffer. Release 1.1's top never met the
slow-corner clock slew check (134.4 ps on its trunk and upper tree); release 1.4's meets it (Clock trunk and
trees).

Risks
-----

- The update loop and its forwarding mux sit between macros that crowd the lanes.
- The echo latency is fixed, so the spines down the tall outline cannot borrow stages.
- Hold in shift across the slice boundary, and BIST wiring to every macro.
- The top's drop depends mainly on the upper grid's strap width and the bump feed, and the macro power is an
  estimate.
- Release 1.4's top is laid out without the place-and-route tool's cures of nets that neighbours may throw
  (The cures of the place-and-route tool): a glitch from a slice's own wires on a top net over it is
  neither guarded nor analysed by any check.
- At release 1.4's top the flow's worst hold read 4.7 to 9.1 ps more than sign-off's in run r29's layouts,
  whose worst ends were the top's configuration feeds into the slices at FF: sign-off read +11.6 ps against
  the flow's 20 ps margin, and a larger margin bought little. In run r31's layout, where those feeds take a
  gated clock, sign-off reads +17.5 ps.
- Release 1.4's top meets setup at SS by +6.7 ps (run r31), on the port input ``ntf_ready`` behind hold
  buffers; the flow's own estimate read +10.6 ps.
- Both levels' scan wiring shares, as noted under Test. Chains stitched in placement order run longer than
  the least Steiner length of their flops, which the slice's scan-enable tree already nearly reaches at 4.4 %.
