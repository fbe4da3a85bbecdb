r32: CI alone after release 1.4's top was signed off with gated configuration copies
=====================================================================================

CI (``.ci/run``) on a clean clone of 27e97bc, with an empty ``HOME`` and nothing beside it, after run r31.
It passed in 1,159 s (19.3 minutes). All 23 recorded steps exited 0, and::

    PROJECT CHECKS PASS: 219 items from 92 checks, 214 passed, 5 open on the pending list, 0 failed

The five open items are the tops' scan wiring, release 1.4's at 12.56 % of 322,156.8 um. CI built release
1.4's top again from the committed files, and its final DEF is byte for byte that of run r31 (MD5
33d1385a9ac757a380a0e1993656b83d). The memory peak, sampled every 5 s from the start, was 41.8 GB of 47,
against 43.8 GB in run r30. CI runs the layout and function checks of release 1.4 but not its whole sign-off,
so the power goal is judged by run r31 alone.
