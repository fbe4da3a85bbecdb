r15: release 1.2.1
==================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 60a6f85
("Release 1.2.1"), made beside the project's checkout so that the lock check applies, in an empty build
folder and with an empty ``HOME``, with nothing else on the machine. It rebuilt both levels of release 1.0,
made release 1.1's top by the ECO, built both levels of the 1.333 GHz grade, ran the sign-off command with the
release bars on the two slices side by side and then on the three tops side by side, with the mutant proofs
and the slice bench beside them, then the project's checks and flat timing of all three tops. It took
6,244 s (104 minutes), its memory in use peaked at 32.7 GB of 47 GB, and it exited with 0. The commits after
60a6f85 change only this record, the table of runs and the README.

The routed DEFs and the GDS of all five levels are byte for byte those of run r13.

Verdicts
--------

::

    SIGNOFF PASS cna_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_slice_1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cna_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cna_top_1333: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PROJECT CHECKS PASS: 170 items from 67 checks, 167 passed, 3 open on the pending list, 0 failed

The lock check passed on every level, against the locked RTL, release 1.1's RTL patch, the model and the
four limits files. The record check passed on every level against ``runs/signoff.csv``. The three open items
are the tops' scan wiring: ``cna_top`` 12.93 %, ``cna_top_eco`` 13.26 % and ``cna_top_1333`` 13.45 %
against 4 %.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top, release 1.1
     - Grade slice
     - Grade top
   * - setup, func SS
     - +37.5 ps
     - +18.0 ps
     - +24.4 ps
     - +8.7 ps
   * - hold, worst (FF)
     - +9.5 ps
     - +11.7 ps
     - +12.0 ps
     - +15.3 ps
   * - flat timing, setup and hold
     -
     - +22.2 ps, +3.8 ps
     -
     - +17.2 ps, +14.2 ps
   * - lines, branches
     - 99.54 %, 99.29 %
     - 99.41 %, 94.91 %
     - 99.54 %, 99.29 %
     - 99.17 %, 94.64 %
   * - mutants, control mutants
     - 96.7 %, 95 %
     - 100 %, 80 %
     - 96.7 %, 95 %
     - 100 %, 80 %
   * - echo latency, measured
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
   * - power at the workload
     - 28.45 mW
     - 237.8 mW with the slices
     - 28.88 mW
     - 241.9 mW with the slices

Release 1.0's top gave SIGNOFF PASS as well, with +18.0 ps setup, +11.8 ps hold and flat timing of +37.5 ps and
+3.7 ps.

CI
--

CI (``.ci/run``) on a clean clone of 60a6f85, with an empty ``HOME`` and nothing beside it, is recorded below.

It passed in 2,136 s (35.6 minutes), over the 35-minute bound that calls for its lanes to be rearranged.
The lanes' ends, from the start at 04:31:34::

    04:37  the flow of all five levels through GDS
    04:54  ci-top-layout          04:58  ci-grade-top-layout
    05:01  ci-slice-layout        05:03  ci-grade-slice-layout
    05:03  the proof of top mutant 90, then the proofs' bad inputs until 05:07
    05:05  ci-eco-layout, after release 1.1's checks

The proof of top mutant 90 took 31 minutes among the other lanes (it has a 3,000 s time-out), and its lane
then ran the proofs' bad inputs; release 1.1's layout run waited for its project checks.

With both side by side (commit 28b56ab), CI alone on a clean clone of main at cae888c, which adds release
1.3's unfinished work that CI does not build, passed in 1,792 s (29.9 minutes). Its last lanes were release
1.1's layout run (05:37:53, from the start at 05:08:01), the grade slice's layout run and the slice's; the
proof of top mutant 90 took 13 minutes in this run against 31 in the first, so part of the gain is that
proof's own spread under load.
