r10: release 1.1, with the surviving mutants settled
====================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 822f67d, the
released tree, in an empty build folder and with an empty ``HOME``. It rebuilt both levels of release 1.0 from
the RTL to GDS and made release 1.1's top by the ECO, ran the sign-off command with the release bars on the
slice, then on release 1.0's top and release 1.1's top side by side, with the proofs behind the surviving
mutants and the slice bench beside them, then the project's checks and flat timing of both tops. The routed
DEFs are byte for byte those of runs r07 (release 1.0), r08 (the ECO) and r09. The commits after 822f67d
change only this record, the table of runs and the README.

Release 1.1 was first released at e815519 (run r09) with the six mutants that survived release 1.0's runs
left open. Since then the tree gained the proofs and the slice bench that settle them, and this run repeats
the release on that tree. The layout, its scripts and the RTL are unchanged.

Verdicts
--------

::

    SIGNOFF PASS cna_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cna_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each passes with the release bars, and the record check passed at each against ``runs/signoff.csv``. The
lock check reports not applicable in a clean checkout beside no lock folder; ``signoff lock`` passes in the
project's checkout, and CI runs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top, release 1.0
     - Top, release 1.1
   * - setup, func SS
     - +37.5 ps
     - +18.0 ps
     - +18.0 ps
   * - hold, worst (FF)
     - +9.5 ps
     - +11.8 ps
     - +11.7 ps
   * - power at the workload
     - 28.45 mW
     - 237.7 mW with the slices
     - 237.8 mW with the slices
   * - static drop
     - 0.23 %
     - 1.52 %
     - 1.52 %
   * - mutants caught by sign-off (control)
     - 29 of 30 (19 of 20)
     - 30 of 30 (16 of 20)
     - 30 of 30 (16 of 20)
   * - placed cells
     - 15,514
     - 26,827
     - 27,164 (337 added, none moved, 510 nets rerouted), 151,276 with the slices
   * - frozen
     -
     -
     - ports, pins, pin order, outline and placement kept

Surviving mutants
-----------------

Sign-off's mutant check leaves the same survivors as in runs r05 and r09, since its bench is the top's: slice
15 and 102, and top 90, 97, 102 and 103. The project's proofs and the slice bench ran beside the sign-off
runs and settle all six (the Choiseul-CNA test, section Surviving mutants). Their items, with the
registers' counts left out::

    PASS mutant_proofs/cna_slice/identity  identity: no output depends on a value that the regfile model leaves unknown, 1011 s
    PASS mutant_proofs/cna_slice/invariants  invariants: the control facts that the identity proof assumes hold after reset, 11 s
    PASS mutant_proofs/cna_slice/15  slice_15: equal at the slice's ports, 50 s
    PASS mutant_proofs/cna_slice/102  slice_102: equal at the slice's ports, 1043 s
    PASS mutant_proofs/cna_top/90  top_90_ntf_with_valid: equal at the slice's ports, ntf_data while ntf_valid is high, 808 s
    PASS mutant_proofs/cna_top/97  top_97: equal at the slice's ports, 39 s
    PASS mutant_proofs/cna_top/102  top_102: equal at the slice's ports, 40 s
    PASS mutant_proofs/cna_top/90-merge  merge: no output of the notification merge depends on a slice's ntf_data while its ntf_valid is low, 11 s
    PASS mutant_proofs/cna_top/90-reset  reset: from the third edge after a power-up reset, every reset pulse at a slice lasts two cycles or more, 3 s
    PASS mutant_proofs/cna_top/90-paths  paths: slice ntf_data drives only the merge, no merge output returns to its inputs in the same cycle, and every slice output comes from a register, 2 s
    PASS mutant_proofs/cna_top_eco/90-reset  reset_rtl: from the third edge after a power-up reset, every reset pulse at a slice lasts two cycles or more, 3 s
    PASS mutant_proofs/cna_top_eco/90-paths  paths_rtl: slice ntf_data drives only the merge, no merge output returns to its inputs in the same cycle, and every slice output comes from a register, 2 s
    PASS mutant_bench/cna_top/103  killed by the slice bench: bist_done 780 edges after bist_run
    PASS slice_bench/cna_slice  passes, and names the failing macro u_word_c2_b1

Project checks
--------------

The run's own judgment of the project's checks and flat timing, against ``signoff/pending``::

    OPEN  scan_wiring/cna_top: 12.93 % of routed wire (41736.2 of 322709.4 um), under 4 %
    OPEN  scan_wiring/cna_top_eco: 13.26 % of routed wire (43407.7 of 327458.8 um), under 4 %
    PROJECT CHECKS PASS: 105 items from 43 checks, 103 passed, 2 open on the pending list, 0 failed

Among them, on release 1.1's top: all 72 chains trace and shift (top chains 515 to 516 flops), the
four-state reset and data checks pass, equivalence proves the routed netlist equal to the patched RTL with
``scan_en`` held, the chain description matches the layout, the start check passes, and the scan input and
stall counter proofs pass. Release 1.0's checks give the same items as in run r07.

Flat timing across the hierarchy met every mode at SS and FF, for release 1.0's top and for release 1.1's::

    release 1.0                                                       release 1.1
    mode corner setup_wns_ps ... hold_wns_ps                          setup_wns_ps ... hold_wns_ps
    func SS     37.5  12.3                                            22.2  12.7
    func FF     174.5 3.9                                             174.3 3.8
    bist SS     37.5  12.3                                            22.2  12.7
    bist FF     174.5 3.9                                             174.3 3.8
    shift SS    519.6 13.0                                            519.6 12.8
    shift FF    661.4 3.7                                             661.4 4.0
    capture SS  519.6 12.4                                            519.6 12.9
    capture FF  661.4 3.9                                             661.4 3.9

Both tables are those of run r09. The run took 96 minutes.

Open
----

``scan_wiring/cna_top`` (12.93 %) and ``scan_wiring/cna_top_eco`` (13.26 %) stay on the pending list against
4 %, so the block is not signed off; every release verdict passed with these project rows listed.

Weaknesses found and left
-------------------------

- Top 90 is proved equal at the top's ports from the cycle after the third edge that follows a power-up
  reset, with ``rst_n`` low at power-up. The three cycles before it are not covered.
- Top 103 changes no port of the top and is killed only by the slice bench, at the slice's pins. Sign-off's
  own count still takes it as a survivor, since a release counts only the top's bench.
- The slice bench leaves the edge at which a start clears the fail map open, as the interface does, and
  drives no notification, credit, configuration change or reset during a run.
- The proof of top 90 at the slice's ports took 808 s here, beside the sign-off runs, against the 7 to 12
  minutes that the test manual gives from runs without them. Its timeout is 1,800 s.
- The new clock leaf of the ECO moves the clock of 737 release 1.0 registers by up to 2.4 ps; every endpoint
  that lost slack is listed in the ECO's build and meets its target.
- Sign-off's frozen check counts no fill, so the 1,470 fill cells under new cells are held by the project's
  own ``eco-start-check`` and not by ``[frozen].except``.
- The ``config`` run's exact counter check after an idle ``COUNTER_CLEAR`` races with flush notifications:
  with a changed random stream it failed once by two notifications, so its timing was left unchanged.
- A release run does not run ``make handoff``; it ran after the run in the same checkout.
- The slice's timing views, for the top's flow and for the hand-off, are each written in a session that loads
  one corner, so no fast view carries slow delays. No row of ``signoff/pending`` names the sign-off command
  itself, so no such row was run again.

Hand-off
--------

``make handoff`` then ran in the same checkout and wrote release 1.1's 28 views, 14 a level, into
``build/eco/handoff``::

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

Every view is byte for byte that of run r09.
