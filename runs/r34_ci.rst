r34: CI alone after the route mend and the metal spacing check
==============================================================

CI (``.ci/run``) on a clean clone of 0b08e20, with an empty ``HOME``, after run r33 was stopped. It passed in
3,269 s (54.5 minutes). All 23 recorded steps exited 0, and::

    PROJECT CHECKS PASS: 235 items from 100 checks, 230 passed, 5 open on the pending list, 0 failed

The five open items are the tops' scan wiring, as before. The 16 new metal spacing items (M2 and M3 of every
slice and top that CI builds, release 1.3.1's top among them) pass, and ``make metal-spacing-cases`` ran among
the cases. Release 1.0's top was built again to run r33's final DEF (MD5 cd1764745884928b277efb75148cf90f),
and release 1.4's to runs r31 and r32's (MD5 33d1385a9ac757a380a0e1993656b83d). The memory peak, sampled every
10 s, was 41.1 GB of 47. The run took longer than run r32's 1,159 s; no cause was looked for.
