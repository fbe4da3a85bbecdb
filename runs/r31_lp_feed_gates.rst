r31: release 1.4's top with gated configuration copies at the slices' north edges
==================================================================================

Run r29 left release 1.4's top 0.072 mW over its logic power goal (9.272 mW against 9.2). Its breakdown put
0.591 mW in the 392 flip-flops of the eight feeds at the slices' north edges, 288 of them copies of the
configuration that loaded in every cycle, although the configuration moves only on a register write. This run
gives those copies an enable, lays the top out again with the sources of commit 0f8abe2 (tool settings as in
run r29) and signs both levels off in the project's checkout, nothing beside each run:
``signoff run signoff/cna_top_lp.toml -j 8 --record`` and ``signoff run signoff/cna_slice_lp.toml -j 6
--record``, then ``make lp-checks``, ``make lp-clock-slew``, ``make lp-flat-timing``, ``make
lp-chain-description``, ``make lp-images``, ``make power-breakdown SIGNOFF_RUN=build/signoff/cna_top_lp
LEVEL=lp_top`` and ``make power-leakage POWER_LEAKAGE_LEVELS=lp_top``. This is not a release run, and it used
sign-off's own bars.

Change
------

``lp/rtl.patch`` has ``cna_feed`` load each of its copies of ``decay_shift``, ``interval``, ``mark_weight``
and ``trim_weight`` in reset and where it differs from the delay line's output, as the slice's own copies
do, and ``lp.mk`` names the feeds among the top's gated registers. The next state of every register is
release 1.1's: ``make lp-enable-proofs`` proves on release 1.1's RTL that the copies hold while equal to
their source (task ``feed``), and that the patched ``cna_feed`` is equivalent to release 1.1's (110 points).
Its two cases, a compare that misses the top bit of ``mark_weight`` in the proof and of ``decay_shift`` in the
patched RTL, fail as they must.

The first build with the patch had the same 38 gates for 426 bits at the top: synthesis gave the copies no
gate. Gating every enable of the top left them ungated too, and so did an enable that was not redundant with
the data (a diagnostic copy of the RTL, not kept). Synthesis alone on ``cna_feed`` gated all four copies.
The cause was the flow constraint that takes the slices' chain outputs out of the setup check on their way
to the BIST controller, ``set_false_path -setup -through [get_pins {u_slice_*/scan_out[*]}] -to
[all_registers]``. Synthesis sees a slice as a box, so to it every register that feeds a slice starts a path
through those pins, and it keeps the multiplexer of an enable on an excepted path. With the exception taken
out the top got 70 gates for 714 bits; narrowed to the BIST controller's input registers it still got 38.
The exception is now named at the fail-wire select's scan input (``g_feed*.u_feed.g_select*.u_select.u_cell/A1``),
which is the only load of each slice chain's output, so the paths that it covers are the same for the
layout's timing; synthesis then puts 70 gates on 714 bits. In the routed netlist the pattern names 64 pins,
as many as the slices have chain outputs. Sign-off reads the mode constraints of
``constraints/cna_top``, which this does not change.

Verdicts
--------

::

    SIGNOFF PASS cna_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cna_slice_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's first run of the new layout read the same figures but failed two checks: ``levels``, since the
slice's sign-off of run r27 predated the new ``cna_feed.sv`` among the release's sources, and ``goals``, since
the pending row for the power goal no longer matched a miss. The slice was signed off again (its final DEF,
abstract and timing views are byte for byte those of runs r25 to r29), the row was taken out of
``signoff/pending``, and the top's second run passed. Both wrote their figures with ``--record``; the slice's
are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run r29
     - run r31
   * - logic power (goal 9.2 mW)
     - 9.272 mW
     - 8.991 mW
   * - clock tree and gates, flip-flops, hold, repair and port buffers, other (mW)
     - 2.755, 5.781, 0.036, 0.415, 0.284
     - 2.918, 5.363, 0.038, 0.374, 0.297
   * - the feeds' flip-flops
     - 0.591 mW
     - 0.170 mW
   * - clock gates, gated bits
     - 38, 426
     - 70, 714
   * - cells, of them repair buffers
     - 18,545, 2,576
     - 19,139, 2,835
   * - power with the slices
     - 228.465 mW
     - 228.184 mW
   * - setup at SS, hold at FF, worst mode
     - +43.0 ps, +11.6 ps
     - +6.7 ps, +17.5 ps
   * - shift and capture: setup at SS and FF, hold at SS and FF
     - +156.5, +513.7, +45.7, +11.6 ps
     - +174.9, +527.5, +44.7, +17.5 ps
   * - flat timing, every mode (``make lp-flat-timing``)
     - +37.7 ps, +13.7 ps
     - +8.5 ps, +13.7 ps
   * - slow-corner clock slew, every mode (``make lp-clock-slew``)
     - 64.2 ps at a register's clock pin
     - 66.2 ps at a tree buffer's input; register clock pins at most 58.3 ps
   * - static drop at the workload
     - 1.46 %
     - 1.46 %
   * - SLVT share, leakage at SS 100 C
     - 3.5 %, 95.5 uW
     - 4.5 %, 101.1 uW
   * - scan wiring (``make lp-checks``)
     - 12.57 %, listed
     - 12.56 %, listed
   * - chains, shift, equivalence, X checks, BIST on the routed netlists, drop-in, enable proofs
     - pass
     - pass

The 32 new gates' trees cost the clock tree 0.163 mW (203 to 223 tree buffers), against 0.421 mW that the
feeds' flip-flops saved. The clock net split after the tree found no net over the target in this layout and
split none.

The worst setup path at SS, +6.7 ps in func and bist, runs from the port ``ntf_ready`` (its input budget of
440 ps) through three hold buffers and an AND2x6 that fans out to 38 loads, to the notification merge's
output skid buffer (``u_ntf_merge.u_out_skid.head_data_q[92]``); the next four ends take the same port to
other bits of that buffer. Hold repair, for the port's minimum input delay at FF, put the three buffers on
the port's net ahead of the AND gate, where run r29's layout had one, and the same port's worst setup path
there read +55.7 ps. The change does not touch this logic, so the loss comes with the new placement and its
hold repair; the flow's own estimate read +10.6 ps.

The worst hold end at FF, +17.5 ps, runs from ``g_feed[7].u_feed.bist_run_q`` to ``u_counters.count_q[196]``;
the configuration feeds into the slices, run r29's worst ends at +11.6 ps, now take the gates' later clock.

Project checks (run r31's items for release 1.4, run r25's for the other levels, compared with
``signoff/pending`` as ``make signoff`` does)::

    PROJECT CHECKS PASS: 297 items from 111 checks, 284 passed, 13 open on the pending list, 0 failed

The chain description of the top first failed on the committed tables of run r29 (37 differences), as it
must on a new layout; ``make lp-chain-description`` wrote them again from this layout, and the check passed.
