r28: CI alone after release 1.4's top was laid out again
========================================================

CI (``.ci/run``) on a clean clone of e8ba8ed, with an empty ``HOME`` and nothing beside it, after run r27.
It passed in 1,998 s (33.3 minutes). All 23 recorded steps exited 0, and::

    PROJECT CHECKS PASS: 217 items from 92 checks, 212 passed, 5 open on the pending list, 0 failed

The five open items are the tops' scan wiring, release 1.4's at 13.11 % of 335,745.1 um, the figure of run
r27's layout, which CI built again from the committed files. The memory peak was at least 41.8 GB of 47: the
sampling, every 10 s, started 11 minutes into the run, before the sign-off lanes.

CI alone on a clean clone of 8ca6128, which changes only documents and records after e8ba8ed, in the same
way, then passed in 1,924 s (32.1 minutes), with a memory peak of 40.3 GB sampled every 10 s from the start,
all 23 steps at exit 0 and the same comparison::

    PROJECT CHECKS PASS: 217 items from 92 checks, 212 passed, 5 open on the pending list, 0 failed
