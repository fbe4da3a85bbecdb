r24: CI alone with release 1.4's lanes
======================================

CI (``.ci/run``) on clean clones of main with an empty ``HOME`` and nothing beside it, with release 1.4's
lanes: its flow at both levels, the early runs, the layout runs of both levels, the bench on the patched
sources, and the project's checks with the drop-in check and the enable proofs.

The first run, at c6c5030 with eleven jobs, was stopped after 17 minutes: the machine ran out of memory
and the kernel killed the layout run of release 1.3's top (``Out of memory: Killed process ... (python3)``,
6.3 GB), with four function runs, four top layout runs and the flows side by side. An earlier run, before the
top's routing adjustment, had been stopped after 24 minutes with release 1.4's top still in detailed
routing (19 minutes, ``iteration 26``), which led to the adjustment (run r22).

The second run, at 7228bd2 with ten jobs, release 1.4's bench after release 1.1's and its top's layout run
after release 1.0's, took 2,634 s (43.9 minutes), with a memory peak of 41.6 GB of 47. Every one of the 23
recorded steps ended with exit 0, and the comparison with the pending list failed on one item::

    FAIL  chain_description/cna_top_lp: 1 difference from the routed chains, first: doc/chains/cna_top_lp.rst
      line 66 differs
    PROJECT CHECKS FAIL: 217 items from 92 checks, 211 passed, 5 open on the pending list, 1 failed

The chains are those described, but the top's description table had been written from run r23's top,
before the routing adjustment moved its scan ports' gates. The description was written again from this
layout, which is the one in the project's checkout byte for byte (same DEF), and the check passes against
CI's own trace and DEF. The top's scan wiring reads 13.43 % on this layout (listed).

The lanes ended, from the start at 17:02::

    17:29  ci-top-layout            17:35  ci-eco13-layout
    17:36  ci-grade-top-layout      17:38  ci-cases, ci-slice-layout
    17:39  ci-grade-slice-layout    17:39  ci-lp-slice-layout
    17:40  ci-eco-layout            17:46  ci-lp-top-layout

Release 1.4's top layout run ends CI, six minutes after the others, since it waits for release 1.0's. CI is
nine minutes longer than run r20's 2,094 s, and 1.1 minutes under the 45 that the plan allows.
