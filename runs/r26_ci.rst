r26: CI alone with releases 1.1.1 and 1.3.1 and the scan outputs at the tester's strobe
=======================================================================================

CI (``.ci/run``) on a clean clone of 361486d, with an empty ``HOME`` and nothing beside it, after run r25. It
took 1,852 s (30.9 minutes), with a memory peak of 40.7 GB of 47. All 23 recorded steps exited 0, and the
pending comparison failed::

    FAIL  signoff/pending:29: flat_timing/cna_top_1333_eco/shift_SS is never printed, remove or rename the row
    FAIL  signoff/pending:30: flat_timing/cna_top_1333_eco/capture_SS is never printed, remove or rename the row
    PROJECT CHECKS FAIL: 217 items from 92 checks, 212 passed, 5 open on the pending list, 2 failed

CI runs no flat timing, and its comparison names the other tops' flat timing as not run but not release
1.3.1's, which had no row until run r25. Commit 8bc8002 names it too; the same comparison on that CI run's
items then passes::

    PROJECT CHECKS PASS: 217 items from 92 checks, 212 passed, 5 open on the pending list, 0 failed

CI alone on a clean clone of 8bc8002, in the same way, then passed in 1,685 s (28.1 minutes), with a memory
peak of 42.0 GB, all 23 steps at exit 0 and::

    PROJECT CHECKS PASS: 217 items from 92 checks, 212 passed, 5 open on the pending list, 0 failed

The five open items are the tops' scan wiring; the tops' listed slack items are judged by the sign-off
command's layout runs, which ended SIGNOFF PARTIAL with no unlisted failure.
