r13: release 1.2, the 1.333 GHz grade
=====================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit f0e4dca, the
released tree, in an empty build folder and with an empty ``HOME``. It rebuilt both levels of release 1.0 and
made release 1.1's top by the ECO, beside both levels of the 1.333 GHz grade, ran the sign-off command with the
release bars on the two slices side by side and then on the three tops side by side, with the proofs behind
the surviving mutants and the slice bench beside them, then the project's checks and flat timing of all three
tops. It took 106 minutes and exited with 2, because the grade's two runs fail with the release bars. The
commits after f0e4dca change only this record, the table of runs and the README.

The routed DEFs of release 1.0 and of the ECO are byte for byte those of runs r07, r08 and r10, and the
grade's are those of run r12.

A first release run of the same commit, started beside a CI run of it, lost the runs of release 1.1's top and
the grade's top to the kernel's out-of-memory killer two minutes in, with three tops' sign-off runs and CI's
lanes together, so it was stopped. This run had nothing beside it, and its memory in use peaked at 37 GB of
47 GB. The CI run of f0e4dca passed (3,248 s beside the first release run).

Verdicts
--------

::

    SIGNOFF PASS cna_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cna_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF FAIL cna_slice_1333 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cna_top_1333 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars allow no listed item, so the grade's runs fail on exactly the items that ``signoff/pending``
lists for them and that run r12 gave as open: the locked bench's ``config`` run at 0.75 ns, the same run on
the netlists, coverage and mutants, which need every run to pass, and at the top the level check, which
takes the slice's verdict. Every other check of both grade levels passes, the record check included, against
the figures of run r12 in ``runs/signoff.csv``. The lock check reports not applicable in a clean checkout
beside no lock folder; ``signoff lock`` passes in the project's checkout, and CI runs it.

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
   * - power at the workload
     - 28.45 mW
     - 237.8 mW with the slices
     - 28.88 mW
     - 241.9 mW with the slices
   * - static drop
     - 0.23 %
     - 1.52 %
     - 0.21 %
     - 1.54 %
   * - placed cells
     - 15,514
     - 27,164
     - 16,119
     - 26,070
   * - RVT, LVT, SLVT
     -
     -
     - 75.2 %, 18.6 %, 6.2 %
     - 84.7 %, 7.7 %, 7.5 %
   * - spare cells
     -
     -
     - 160 and 40 ties, 1.01 %
     - 264 and 66 ties, 1.03 %

Release 1.0's top gives the figures of run r10: +18.0 ps setup, +11.8 ps hold, flat +37.5 ps and +3.7 ps.

Project checks
--------------

The run's own judgment of the project's checks and flat timing, against ``signoff/pending``::

    OPEN  scan_wiring/cna_top: 12.93 % of routed wire (41736.2 of 322709.4 um), under 4 %
    OPEN  scan_wiring/cna_top_1333: 13.45 % of routed wire (43389.9 of 322679.6 um), under 4 %
    OPEN  scan_wiring/cna_top_eco: 13.26 % of routed wire (43407.7 of 327458.8 um), under 4 %
    PROJECT CHECKS PASS: 170 items from 67 checks, 167 passed, 3 open on the pending list, 0 failed

On the grade's levels: the floorplan check (the slice's function cells at 62.8 % of the core less the
macros, with 0.54 % of spare cells besides), scan wiring of the slice (1.30 %), SLVT share, aspect ratio and
channels, all 72 chains trace and shift (slice chains 462 to 463 flops, top chains 515 to 516, no spare flop
in a chain), the four-state reset and data checks, equivalence of both routed netlists with the patched RTL,
the chain descriptions, the gate-level BIST through the TAP with a planted failing macro named, and the spare
cells' count, mix, spread, tie-offs and chains. The proofs behind the surviving mutants all passed, top 90's
in 1,528 s.

Flat timing of the grade's top with its eight slices met every mode at SS and FF::

    mode corner setup_wns_ps hold_wns_ps
    func SS     17.2  32.4
    func FF     145.1 14.2
    bist SS     17.2  32.4
    bist FF     145.1 14.2
    shift SS    454.3 32.4
    shift FF    607.7 14.2
    capture SS  454.3 32.4
    capture FF  607.7 14.2

Release 1.0's and release 1.1's flat tables are those of run r10.

Open
----

- The grade's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` rows, and the top's level check with them:
  the locked bench's ``config`` run fails at 0.75 ns on a wrong expectation of its own (the Choiseul-CNA
  test, section The 1.333 GHz grade).
- ``scan_wiring/cna_top`` (12.93 %), ``scan_wiring/cna_top_eco`` (13.26 %) and ``scan_wiring/cna_top_1333``
  (13.45 %) against 4 %, so the block is not signed off.

Not run, and weaknesses left
----------------------------

- A release run does not run the hand-off; ``make handoff`` and ``make handoff-1333`` ran after it in the same
  checkout.
- The grade's coverage and mutants are not judged at 0.75 ns; the grade's RTL is release 1.1's, whose
  coverage and mutants pass in ``cna_top_eco``'s run at 0.8 ns.
- The planned placement of the merge registers at the middle of each half (review finding G1) is not used,
  because every placement with it failed global routing (run r11); the echo spine meets at sign-off with the
  release's placement and a 15 ps setup margin in the top's repair.
- CI took 3,248 s for f0e4dca, beside the first release run and at a lower priority, against the aim of
  30 minutes; its three grade lanes add the grade's flow, its layout and early runs and its checks. CI was not
  timed alone.
- No sign-off check objected to the spare cells.

Hand-off
--------

``make handoff`` then ran in the same checkout and wrote release 1.1's 28 views into ``build/eco/handoff``, byte
for byte those of runs r09 and r10. ``make handoff-1333`` wrote the grade's 28 views, 14 a level, into
``build/g1333/handoff``::

    # written by scripts/handoff_manifest.py
    # release 1.2
    # sha256, bytes, file relative to this folder
    de16d47d406e7a283e3f992e128e53bb68ffb5dfa0c4e0388c2a59a0c4520701      24717420  cna_slice/cna_slice.gds
    ae40a8119892e21d00c477ef1ddd0aa45885b2c7ad95ba8c51acddebdfb2f34c         64884  cna_slice/cna_slice.lef
    75fe06791cddcb48a27acfc608ed4b3579bb5588d4a3c3a5e27137c3fbd305e5       2033916  cna_slice/cna_slice.v
    3c11d8891c0ee0aa76c4917ac72ac34666ace7441c92ccd3ddda43964c779596       3564927  cna_slice/cna_slice_physical.v
    ef43f97bca87f722c3773e09d0e7d60d6dbc248487775ade81271a96e2215eff        816659  cna_slice/cna_slice_ss.lib
    c9f64e54fa6137772d7dc9cb377d14fd61cace0b9b0bcc360694ef6089e49128      18209701  cna_slice/cna_slice_ss.spef
    3a8f7b7f7540be0d9e995a70988b69cacecf10c3a149172400adace002bea85d        868894  cna_slice/cna_slice_tt.lib
    2383152070fdcd655073f83c6c1c8d1276e51f6266e1fcb842e1053c09002a8d      18209706  cna_slice/cna_slice_tt.spef
    a246de4847fea18ba282b399a1fc0ee7f9d13efd1dba39cf43d361d34b24fee8        856606  cna_slice/cna_slice_ff.lib
    13b1fdcaa52fcd6c23b4c78f1553d8e9018c3a25290043ebca36dd66eb77df0c      18209754  cna_slice/cna_slice_ff.spef
    52e475a20988e7f68c92af126acfdf7af6fc2a0b6dbc8b5bab78b8078f042fbc        146045  cna_slice/cna_slice_func.sdc
    bf7a15635c372ea00861fa93adcef69775d087dc8a96c7a8ffcc3510c3707574        146002  cna_slice/cna_slice_bist.sdc
    70658addb6e15bc736a110b7a66827d28b44274c1793f21a84ad6002b6b466eb        146504  cna_slice/cna_slice_shift.sdc
    45d3f0a4dfc0b192eb0d8a8b4e1c0bfc557224b124e5b940c1ebdda21e5b7680        146462  cna_slice/cna_slice_capture.sdc
    6d869034681aa4940e9424140381ae89ec7162de2227118e47239ca8b061afee      97354938  cna_top/cna_top.gds
    b420e3c461d7f69acde8081cbdc6ea136024fcec95c48afe4c0c764974c9b46a        443328  cna_top/cna_top.lef
    ec6619d45e39d80537e69eab1bcbb119ea6a197f67251ad580d0f9c9c0a11b45       2990516  cna_top/cna_top.v
    2fb766969d5a076f8404eeea564f2664f6cb124b37bc4bb32d1be57131170fe9      24273414  cna_top/cna_top_physical.v
    b36dc420b6551a089d89b45d99869281806786c733e0a61a5caf3cdb4db503c5       1228535  cna_top/cna_top_ss.lib
    d2100d542e5aab97f27ee445f3095537ed7a19ca833aec6d33af17644b2fb9c3      45765666  cna_top/cna_top_ss.spef
    11c0a14f923158e29c5706e5349f0d1982492e1daa14a5b9e64c02d0f4f7d45a       1193210  cna_top/cna_top_tt.lib
    09d1b19334b385809fe2af08036967e2e885a169db3729ae97640534325851a9      45765667  cna_top/cna_top_tt.spef
    8b1dc100666af7b5db8017ddfd075558efaf0f3e3c1800d7a5ad7b4affa9e3f6       1201941  cna_top/cna_top_ff.lib
    0a25ff5c84e701f692f927807d9e41a414b8ce1ea909080fd928eee1cb9fe508      45765670  cna_top/cna_top_ff.spef
    a885aafe2c0e137659110fee14a13c28e313013c11a14322fa901a8b2ff883ad        228041  cna_top/cna_top_func.sdc
    a8c70548503759c3ebca9cbac8433c8cf3bbd6c717638aebe4324cc4d7313fa6        227974  cna_top/cna_top_bist.sdc
    7a7c97b446cf290476af3bef7d2f048a2ed17c43f111e56446dc05196d57939e        230554  cna_top/cna_top_shift.sdc
    31ed70e302476ecff3ea7464e0a09418d8a5a84efce51b01c98340d8ce7ca9f0        230512  cna_top/cna_top_capture.sdc

Release 1.1's manifest::

    # written by scripts/handoff_manifest.py
    # release 1.1
    # sha256, bytes, file relative to this folder
    eefeed00dda39c04169414bed8a162e33dcb89fd4aa0be6eabedeabbb83a14af      24339310  cna_slice/cna_slice.gds
    be619d3284a0c808709de1b755caec26687d11a4d2b3c6e6b750b04b38e06c4c         64923  cna_slice/cna_slice.lef
    c42d2583a9694b51b025de515758057224ecb91710869402d7724931c3cd8ddf       1983737  cna_slice/cna_slice.v
    c1f052a3df7ae7051d4a2eb0aab30cfac1dcc81d7fec766464d74deb2e5f5b6f       3606768  cna_slice/cna_slice_physical.v
    1dfc26fa54a5135396570faa59d4d29ed7c74d41049b819a49db79b09ca94408        784380  cna_slice/cna_slice_ss.lib
    674c0a4848f62bd9da7cfb41fd05eb19db9704170c5becd07fa5658ec2baca11      17736162  cna_slice/cna_slice_ss.spef
    8e25b6cfa15e86c149cf7cc18ab7165aaff7bbf5f81a5c03511220a666f4b639        787620  cna_slice/cna_slice_tt.lib
    a16823a04e121370fa56b94b2bf56144bc80e5afd461e828b54032cafee4ea9f      17736162  cna_slice/cna_slice_tt.spef
    979b7414aa4cf8f0a8e75f20ff28c4ff829b6feebafc036c8335f08b8d4949d2        788639  cna_slice/cna_slice_ff.lib
    ce91b369810c28b4308dc1a533ea5ee84089c67d1d681bfcaf03b2a5fe525174      17736162  cna_slice/cna_slice_ff.spef
    af97ab46e30faa88489e404574c3aac5fa18e424622371af13f71004877e5303        136173  cna_slice/cna_slice_func.sdc
    b94bb7b2456c3263c71fe34d2db5b4e043ee4d6d1eb859fece6500420d681a4c        136130  cna_slice/cna_slice_bist.sdc
    8fa688cd74497616d859e15ed5843c8083cfb2f362722f0bed77b4be17730f31        136616  cna_slice/cna_slice_shift.sdc
    11a74a3976d42c17f720628c4036d87a626ada8b3b4e7d9b18be3aa5cedfb0ad        136574  cna_slice/cna_slice_capture.sdc
    1a8c71324f8838310ae4744615f19dc9db6322c54749953dda1e1222288f2c28      98980122  cna_top/cna_top.gds
    528c36d1759ee3f9bed8a9b638532c7382213d4efc53a240586e6820194a930d        443311  cna_top/cna_top.lef
    fdb7465e53820055aa7a964cb45127f830259c6be34169a748a095a4328e3851       3077164  cna_top/cna_top.v
    4e08258c21953f942e972ac3cf6baa6538a80cd22f9cfae082f4ef4fbf6859fd      24258980  cna_top/cna_top_physical.v
    d159dbbc96f4ae3acc66cd047429a3416293a0ede0acabe3d4a0d63afaeda0b2       1243554  cna_top/cna_top_ss.lib
    883033eb8a5656c278d722bb8fa206f5169173acfdead84faf77715413f06755      47085144  cna_top/cna_top_ss.spef
    1c0bbf16b21c70b91e9789aad1b80a71793ed527088ed0f9abb39234f3638dbb       1196797  cna_top/cna_top_tt.lib
    5ff38d06717ddf57cc650a2b552a39534d42d5331b88b38e39d304ab69dede83      47085144  cna_top/cna_top_tt.spef
    f3559dba6493f1eb5f29361cddc3704301222ad5f50f50bf74013efea582fa1c       1172334  cna_top/cna_top_ff.lib
    ee4729b6c8fb7b5416326d67c8e7a41a6b924df1fa4bb1d2b4d300bc868f2171      47085143  cna_top/cna_top_ff.spef
    4bb7a3fccb050bb8514fd3171aca47e71a55bc6d04989d2d5abfd48a6c765f65        230972  cna_top/cna_top_func.sdc
    6050acf194fa3b18ef8b40fe6d6276b9a72ea196ad80435267ce88305a37c52f        230905  cna_top/cna_top_bist.sdc
    45f03458cb0d7392896458311afc3856c4c372ed7885908f584b3eae93497d82        223534  cna_top/cna_top_shift.sdc
    39b20ef2f3391415fc4ee3e7a91813790c1f822ad8ff855b9f0fd8448ec95b5e        223492  cna_top/cna_top_capture.sdc
