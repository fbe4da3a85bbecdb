r14: the bench's counter reads, and the grade on the fixed bench
=================================================================

Release 1.2 left the 1.333 GHz grade open on one run of the bench: ``config`` with seed 1 at 0.75 ns,
``NTF_COUNT reads 70, expected 72``. The trace in run r13's record showed that the register was right and
that ``check_counters`` compared it with the bench's live count where the register map returns the count at
the read address's edge less 3. Release 1.2.1 fixes the bench alone. The RTL, the reference model, the
limits, the constraints and the layouts are unchanged.

Cause and fix
-------------

Every counter read is now compared with the bench's own history at the edge that the register map gives:
the header counts at the address's edge less 4, the echo, notification and stall counts at less 3. The bench
keeps a history of drops, in which a header found dropped when its echo is due moves from the header counts
to the drops from its own sampling edge. After a counter clear, every read must fit one and the same edge of
the clear's window. The judgement of a read waits until the history has reached its edge, so no run grew
longer. Release 1.1's bench patch was made again against the fixed bench, with a history of stalled edges.
The whole bench was read for compares of the same kind, and eight other places were fixed (the Choiseul-CNA
test, section Counter reads of the bench).

The probe (``make bench-probe``) ran 464 runs: every run of the bench at 0.8 ns and 0.75 ns with seeds 1 to
8 on release 1.0's sources and on release 1.1's patched sources, and the ``config``, ``core_reset``,
``axi_reset``, ``reset_min`` and ``tap_reset`` runs with ``tck`` started at phases 0.13, 0.37, 0.63 and 0.87
of its period. All passed. Phases 0 and 0.5, which put ``tck`` edges on ``clk`` edges at 0.8 ns, passed too.
No failure was found, so no fault of the bench or the design is listed from it.

``make bench-cases``:

::

    eco-config: passes, as it must
    ntf-count-missed: fails, as it must: NTF_COUNT read 224 with the address taken at core cycle 641, expected 225
    echo-late: fails, as it must: echo latency 12 cycles: 1023 headers, the first sampled at core cycle 661 (conn 61 tag 22000281)
    live-counters: fails, as it must: ERROR 1761375: NTF_COUNT reads 70, expected 72

Sign-off on the fixed bench
---------------------------

``signoff run --only bench,coverage,mutants,gatesim --record`` on both grade levels and on release 1.1's top,
and ``--only bench --record`` on release 1.0's two levels, in the project's checkout at commit f3ca639 with
its built layouts. Every check passed, and the recorded figures equal those in ``runs/signoff.csv`` (the
workload run is unchanged: 1000 headers per 1000 cycles, an echo latency of 11 cycles measured over all
4,096 headers).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Gate-level
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``cna_slice_1333``
     - 15 of 15
     - 24 of 24
     - 99.54 %
     - 99.29 %
     - 29 of 30
     - 19 of 20
   * - ``cna_top_1333``
     - 16 of 16
     - 24 of 24
     - 99.17 %
     - 94.64 %
     - 30 of 30
     - 16 of 20
   * - ``cna_top_eco``
     - 16 of 16
     - 24 of 24
     - 99.41 %
     - 94.91 %
     - 30 of 30
     - 16 of 20

The grade's surviving mutants are release 1.1's (slice 15 and 102, top 90, 97, 102 and 103), drawn alike on
the same RTL, and are settled by the same proofs and the slice bench. The four rows of the grade's bench,
gate-level simulation, coverage and mutants left ``signoff/pending``.
