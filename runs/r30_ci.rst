r30: CI alone after release 1.4's top was laid out again for its logic power
===========================================================================

CI (``.ci/run``) on a clean clone of d95ee42, with an empty ``HOME`` and nothing beside it, after run r29.
It passed in 1,281 s (21.4 minutes). All 23 recorded steps exited 0, and::

    PROJECT CHECKS PASS: 217 items from 92 checks, 212 passed, 5 open on the pending list, 0 failed

The five open items are the tops' scan wiring, release 1.4's at 12.57 % of 319,792.5 um. CI built release
1.4's top again from the committed files, and its final DEF is byte for byte that of run r29. The memory
peak, sampled every 5 s from the start, was 43.5 GB of 47, against 40.3 GB in run r28. The run was 643 s
shorter than run r28's second run; this record does not break the gain down by lane.

CI alone on a clean clone of b589cf3, which changes only documents and records after d95ee42, in the same
way, then passed in 1,116 s (18.6 minutes), with a memory peak of 43.8 GB, all 23 steps at exit 0, release
1.4's top again byte for byte that of run r29, and the same comparison::

    PROJECT CHECKS PASS: 217 items from 92 checks, 212 passed, 5 open on the pending list, 0 failed
