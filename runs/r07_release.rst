r07: release 1.0
================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit c7058fe, in an
empty build folder and with an empty ``HOME``. It rebuilt both levels from the RTL to GDS (deterministic: the
routed DEFs are byte for byte those of the development build), ran the sign-off command with the release
bars at each level, then the project's checks and flat timing. It took 94 minutes. ``make handoff`` then ran
in the same checkout.

Verdicts
--------

::

    SIGNOFF PASS cna_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels pass with the release bars, and the record check passed at each (18 and 19 figures within their
bounds of ``runs/signoff.csv``). The lock check reported not applicable in that checkout; ``signoff lock``
passes in the project's own checkout, and CI runs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, func SS
     - +37.5 ps
     - +18.0 ps (``u_slice_7/echo_data[21]`` to the echo merge)
   * - hold, worst
     - +9.5 ps (shift FF, ``scan_in[2]``)
     - +11.8 ps (func FF, ``hdr_data[37]``)
   * - power at the workload
     - 28.45 mW
     - 237.7 mW with the slices
   * - static drop VDD / VSS
     - 0.23 / 0.23 % (limit 0.4)
     - 1.51 / 1.52 % (limit 2.0)
   * - mutants caught (control)
     - 29 of 30 (19 of 20)
     - 30 of 30 (16 of 20)
   * - coverage, lines / branches
     - 99.5 / 99.3 %
     - 99.2 / 94.6 %
   * - placed cells
     - 15,514
     - 26,827, 150,939 with the slices

Flat timing across the hierarchy met every mode at SS and FF::

    mode corner setup_wns_ps setup_tns_ps setup_fails hold_wns_ps hold_tns_ps hold_fails
    func SS 37.5 0.0 0 12.3 0.0 0
    func FF 174.5 0.0 0 3.9 0.0 0
    bist SS 37.5 0.0 0 12.3 0.0 0
    bist FF 174.5 0.0 0 3.9 0.0 0
    shift SS 519.6 0.0 0 13.0 0.0 0
    shift FF 661.4 0.0 0 3.7 0.0 0
    capture SS 519.6 0.0 0 12.4 0.0 0
    capture FF 661.4 0.0 0 3.9 0.0 0

Project checks
--------------

The run's own judgment ended ``PROJECT CHECKS FAIL: 56 items from 23 checks, 54 passed, 1 open on the pending
list, 1 failed``. The failed item was ``chain_description/cna_top``: c7058fe still held the top's chain
description written from r06's layout, and the top's 20 ps hold margin had renamed nets on its scan wiring.
Commit bec9380 writes the descriptions again from this layout and changes nothing else that the run builds.
With the same checkout moved to bec9380, ``make chain-description-check`` and the judgment of all the run's
items gave::

    PASS  chain_description/cna_slice  8 stubs as routed, in doc/chains/cna_slice.scandef and doc/chains/cna_slice.rst
    PASS  chain_description/cna_top  73 stubs as routed, in doc/chains/cna_top.scandef and doc/chains/cna_top.rst
    OPEN  scan_wiring/cna_top: 12.93 % of routed wire (41736.2 of 322709.4 um), under 4 %
    PROJECT CHECKS PASS: 56 items from 23 checks, 55 passed, 1 open on the pending list, 0 failed

Among them: all 72 chains trace and shift (12,403 bits), the four-state reset and data checks pass at both
levels, equivalence proves both routed netlists equal to the RTL with ``scan_en`` held, the scan select proof
passes, the gate-level BIST through the TAP passes on both routed netlists together and names all twelve
planted macros, SLVT is 8.2 % and 8.0 %, the aspect ratio 3.90:1, the channels 8.64 um and the slice's
utilization 61.4 %.

Open
----

``scan_wiring/cna_top``, 12.93 % against 4 %, stays on the pending list after the attempts in run r06's
record, so the block is not signed off. Both levels' release verdicts passed with this project row listed.

Hand-off
--------

``make handoff`` wrote 28 views, 14 a level, into ``build/handoff``::

    # written by scripts/handoff_manifest.py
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
    4bcf25e0e78ec7d61784722f33e24c313b4cbbdb17e0fec2423ac13c0c5d1e6e      98532778  cna_top/cna_top.gds
    528c36d1759ee3f9bed8a9b638532c7382213d4efc53a240586e6820194a930d        443311  cna_top/cna_top.lef
    ef387610384587327516273a99153a89701205945f0995b701792d699da926f3       3033862  cna_top/cna_top.v
    bb57dfa5b99de99b4fefd20528969722dbd8f2922ebe79056c6d4a65b1271e7b      24268169  cna_top/cna_top_physical.v
    2f9e9e36af522765cb6777a3e84b6264178ddbba0896fef4e7d9117db392cd48       1243984  cna_top/cna_top_ss.lib
    ac4e764ad89bdd35fb82d3e8a32da94ae3dd5ec5facabb89013891779e3e020f      46599897  cna_top/cna_top_ss.spef
    202efccf3f219cdaad434760b1b3550ab29a14fdc0b4af26816685d763bce139       1195333  cna_top/cna_top_tt.lib
    2e907486cd1c0bb26001dcd7989b18d314d188ac440ed40430f285135ac1af15      46599897  cna_top/cna_top_tt.spef
    c6905c7ea987c66850f00460076f552ae2bcdb4833eb60c22c4c62d18efb90e6       1172332  cna_top/cna_top_ff.lib
    885a88933008892995d8a804b65f55d84ad23e035be91fcef3e52160e74db5a8      46599896  cna_top/cna_top_ff.spef
    35528b71b309f5cb66386a89dc22c9e49144607327a8634e8961c9eed87203e7        230381  cna_top/cna_top_func.sdc
    219ba9eb8fdc0b8622ad952d5d70b6f40d683dd050f7a310868588ffa87b33dc        230314  cna_top/cna_top_bist.sdc
    45f03458cb0d7392896458311afc3856c4c372ed7885908f584b3eae93497d82        223534  cna_top/cna_top_shift.sdc
    39b20ef2f3391415fc4ee3e7a91813790c1f822ad8ff855b9f0fd8448ec95b5e        223492  cna_top/cna_top_capture.sdc

Not run
-------

A release run with the chain descriptions of bec9380 from its start was not made; the comparison above ran
on the release run's build. The drop pictures in ``doc/img`` were drawn from r06's runs, whose drops equal
r07's.
