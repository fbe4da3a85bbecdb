Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV
derates, 10 % on the macros and the slice's timing view, and 25 ps setup uncertainty; hold is at the fast
corner. Slack is in ps. The records beside this table give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Area
     - Record
   * - r01
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 12,185 cells, 4,585 um\ :sup:`2` with macros
     - `r01 <r01_first_synthesis.rst>`_
   * - r01
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 13,484 cells, 2,022 um\ :sup:`2`
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - slice
     - placement, 150.1 x 43.7 um
     - -10
     -
     -
     -
     -
     - 57.8 % utilization
     - `r02 <r02_first_placement.rst>`_
   * - r02
     - top
     - placement, 163.4 x 436.9 um
     - -401
     -
     -
     -
     -
     - 16.6 % utilization
     - `r02 <r02_first_placement.rst>`_
   * - r03
     - slice
     - detailed route, 120.5 x 55.1 um
     - +12.5
     - 0
     - +6.8
     - 0
     - 0
     - 57.1 % placed
     - `r03 <r03_outline_and_scan_gates.rst>`_
   * - r03
     - top
     - clock tree, 133.8 x 538.9 um
     - -380
     - -47,142
     - -728
     - global route overflow
     -
     - 17.1 % utilization
     - `r03 <r03_outline_and_scan_gates.rst>`_
   * - r04
     - slice
     - whole sign-off
     - slack met in all modes and corners
     -
     - met
     - 0
     - 0
     - 63.2 % placed
     - `r04 <r04_first_whole_signoff.rst>`_
   * - r04
     - top
     - whole sign-off, 138.0 x 538.9 um
     - -15.4 (port)
     -
     - -41.7 (port)
     - 0
     - 4
     - 77 % with slices
     - `r04 <r04_first_whole_signoff.rst>`_
   * - r05
     - slice
     - whole sign-off, passed
     - +26.2
     - 0
     - +10.1
     - 0
     - 0
     - 64.1 % placed, 80.5 % with macros
     - `r05 <r05_second_whole_pass.rst>`_
   * - r05
     - top
     - whole sign-off, open items listed
     - +14.7
     - 0
     - +10.2
     - 0
     - 0
     - 76.2 % with slices
     - `r05 <r05_second_whole_pass.rst>`_
   * - r06
     - slice
     - whole sign-off, passed
     - +37.5
     - 0
     - +9.5
     - 0
     - 0
     - 61.4 % placed, 78.8 % with macros
     - `r06 <r06_closure.rst>`_
   * - r06
     - top
     - whole sign-off, passed; scan wiring listed
     - +22.6
     - 0
     - +4.4
     - 0
     - 0
     - 77.9 % with slices
     - `r06 <r06_closure.rst>`_
   * - r07
     - slice
     - release run from a clean checkout, passed
     - +37.5
     - 0
     - +9.5
     - 0
     - 0
     - 61.4 % placed, 78.8 % with macros
     - `r07 <r07_release.rst>`_
   * - r07
     - top
     - release run from a clean checkout, passed; scan wiring listed
     - +18.0
     - 0
     - +11.8
     - 0
     - 0
     - 77.9 % with slices
     - `r07 <r07_release.rst>`_
   * - r08
     - top of release 1.1 (ECO)
     - ECO on r07's top through GDS; sign-off of its layout, logic and timing passed; scan wiring listed
     - +18.0
     - 0
     - +11.7
     - 0
     - 0
     - 337 cells added to 26,827, 78.0 % with slices
     - `r08 <r08_eco.rst>`_
   * - r09
     - slice
     - release 1.1 run from a clean checkout, passed
     - +37.5
     - 0
     - +9.5
     - 0
     - 0
     - 61.4 % placed, 78.8 % with macros
     - `r09 <r09_release.rst>`_
   * - r09
     - top of release 1.0
     - release 1.1 run from a clean checkout, passed; scan wiring listed
     - +18.0
     - 0
     - +11.8
     - 0
     - 0
     - 77.9 % with slices
     - `r09 <r09_release.rst>`_
   * - r09
     - top of release 1.1 (ECO)
     - release 1.1 run from a clean checkout, passed; scan wiring listed
     - +18.0
     - 0
     - +11.7
     - 0
     - 0
     - 78.0 % with slices
     - `r09 <r09_release.rst>`_
   * - r10
     - slice
     - release 1.1 run again from a clean checkout with the surviving mutants settled, passed
     - +37.5
     - 0
     - +9.5
     - 0
     - 0
     - 61.4 % placed, 78.8 % with macros
     - `r10 <r10_release.rst>`_
   * - r10
     - top of release 1.0
     - release 1.1 run again from a clean checkout with the surviving mutants settled, passed; scan wiring listed
     - +18.0
     - 0
     - +11.8
     - 0
     - 0
     - 77.9 % with slices
     - `r10 <r10_release.rst>`_
   * - r10
     - top of release 1.1 (ECO)
     - release 1.1 run again from a clean checkout with the surviving mutants settled, passed; scan wiring listed
     - +18.0
     - 0
     - +11.7
     - 0
     - 0
     - 78.0 % with slices
     - `r10 <r10_release.rst>`_
   * - r11
     - grade slice
     - detailed route at 0.75 ns, first attempt
     - +23.4
     - 0
     - +15.9
     - 0
     - 0
     - placed at +23.1 ps, 13,742 cells at synthesis
     - `r11 <r11_grade_placement.rst>`_
   * - r11
     - grade top
     - six placements with the echo merge registers in regions, each failing global routing
     - -56 to -104 at global route
     -
     -
     - up to 1,374 % at a gcell
     -
     - 15.9 % utilization
     - `r11 <r11_grade_placement.rst>`_
   * - r11
     - grade top
     - the release's placement and the AXI read's clock delays, detailed route
     - +5.3
     - 0
     - +17.0
     - 0
     - 0
     - 1.2 ps short at global route
     - `r11 <r11_grade_placement.rst>`_
   * - r12
     - grade slice
     - whole sign-off at 0.75 ns, open on the locked bench's config run only
     - +24.4
     - 0
     - +12.0
     - 0
     - 0
     - 62.8 % placed and 0.54 % spares, 79.9 % with macros
     - `r12 <r12_grade_signoff.rst>`_
   * - r12
     - grade top
     - whole sign-off at 0.75 ns after a 15 ps setup margin (-0.7 ps without), open on the locked bench's config run; scan wiring listed
     - +8.7
     - 0
     - +15.3
     - 0
     - 0
     - 77.8 % with slices
     - `r12 <r12_grade_signoff.rst>`_
   * - r13
     - slice, both tops of release 1.0 and 1.1
     - release 1.2 from a clean checkout, passed; scan wiring listed
     - +37.5, +18.0, +18.0
     - 0
     - +9.5, +11.8, +11.7
     - 0
     - 0
     - as in run r10
     - `r13 <r13_release.rst>`_
   * - r13
     - grade slice and top
     - release 1.2 from a clean checkout, failing with the release bars only on the locked bench's config run; scan wiring listed
     - +24.4, +8.7
     - 0
     - +12.0, +15.3
     - 0
     - 0
     - as in run r12
     - `r13 <r13_release.rst>`_
   * - r14
     - grade slice and top, release 1.1's top
     - the fixed bench: bench, gate-level, coverage and mutant checks pass at 0.75 ns and 0.8 ns; 464 probe runs pass
     -
     -
     -
     -
     -
     - layouts unchanged
     - `r14 <r14_counter_reads.rst>`_
   * - r15
     - all five levels
     - release 1.2.1 from a clean checkout beside the lock, passed with the release bars; scan wiring listed
     - +37.5, +18.0, +18.0, +24.4, +8.7
     - 0
     - +9.5, +11.8, +11.7, +12.0, +15.3
     - 0
     - 0
     - as in run r13
     - `r15 <r15_release.rst>`_
   * - r16
     - grade top, release 1.3's metal-only ECO
     - routes of the change with every other wire held; one M3 short left west of slice 7; sign-off stopped before drc with the short in
     - +8.8
     - 0
     - +15.4
     - 0
     - 1
     - no cell added, moved, resized or removed; 36 nets rerouted
     - `r16 <r16_metal_eco.rst>`_
   * - r17
     - grade top, release 1.3's metal-only ECO
     - change tables routed with every other wire held; the committed one clean on M1 to M4; sign-off passes but the level check, which read a stale slice folder
     - +8.7
     - 0
     - +15.4
     - 0
     - 0
     - no cell added, moved, resized or removed; 37 nets rerouted; V4 to M9 held
     - `r17 <r17_metal_eco_closed.rst>`_
   * - r18
     - CI, all levels and release 1.3's lane
     - CI alone at dbec3b5 in 1,938 s: every step passed, and the comparison with the pending list failed on release 1.3's scan wiring row, which CI did not print; fixed in 3409530
     -
     -
     -
     -
     -
     - layouts unchanged
     - `r18 <r18_ci_eco13.rst>`_
   * - r19
     - all six levels
     - release 1.3 from a clean checkout beside the lock, passed with the release bars; scan wiring listed
     - +37.5, +18.0, +18.0, +24.4, +8.7, +8.7
     - 0
     - +9.5, +11.8, +11.7, +12.0, +15.3, +15.4
     - 0
     - 0
     - as in runs r13 and r17
     - `r19 <r19_release.rst>`_
   * - r20
     - CI, all levels and release 1.3's lane
     - CI alone at the release commit f6264f0 passed in 2,094 s; 143 items passed, 4 open on the pending list
     -
     -
     -
     -
     -
     - layouts unchanged
     - `r20 <r20_ci_release.rst>`_
   * - r21
     - release 1.1's slice and top (run r19's sign-off runs)
     - logic power by group, leakage by flavour at TT and SS, the flow's power estimate within 0.1 mW of sign-off on the slice, and the slow-corner clock slew (top 134.4 ps)
     -
     -
     -
     -
     -
     - logic 8.437 mW slice, 10.237 mW top
     - `r21 <r21_power_breakdown.rst>`_
   * - r22
     - release 1.4's slice and top, each lever
     - clock gates on every enable, then where the enable is low; release 1.1's pins from a table; BUFx4 at the clusters tried and left out; RTL enables for the flags and copies; a route repair stage
     -
     -
     -
     -
     - 1 violation, repaired
     - slice 7.514 to 7.386 mW, top 10.907 to 9.729 mW
     - `r22 <r22_power_levers.rst>`_
   * - r23
     - release 1.4's slice and top
     - slice SIGNOFF PASS; top fails its goal (listed) and its level check on a slice run older than the top's sources; project checks pass but the listed scan wiring; clock slew listed at the top
     - +37.7, +17.8
     - 0
     - +12.1, +11.1
     - 0
     - 0
     - 15,671 and 26,075 cells; logic 7.386 and 9.729 mW
     - `r23 <r23_lp_signoff.rst>`_
   * - r24
     - CI, all levels and release 1.4's lanes
     - CI alone at 7228bd2 in 2,634 s, memory peak 41.6 GB; every step passed, and the comparison failed on release 1.4's top chain description, written before the routing adjustment; written again
     -
     -
     -
     -
     -
     - release 1.4's top with the adjustment; scan wiring 13.43 %
     - `r24 <r24_ci_lp.rst>`_
   * - r25
     - every level, with the TAP's reset mend and the scan outputs at the tester's strobe
     - slices SIGNOFF PASS; the four frozen tops SIGNOFF OPEN on scan_out[71:8] at SS (listed); release 1.4's top OPEN on its power goal (listed); failed on the way: the lock (a locked table), 13 bench runs, the frozen masks (net164), one M3 spacing on release 1.4's top, flat timing of a first ECO by 5.8 ps
     - +18.0, +6.8
     - 0 but scan_out
     - +11.7, +18.6
     - 0
     - 0
     - ECO 349 cells added, 536 nets; metal change 53 nets, 15 spares; release 1.4 logic 9.61 mW
     - `r25 <r25_tap_mend_scan_out.rst>`_
   * - r26
     - CI alone, twice
     - at 361486d every step passed and the comparison failed on release 1.3.1's flat timing rows, which CI does not run; at 8bc8002 passed in 1,685 s, memory peak 42.0 GB
     -
     -
     -
     -
     -
     - 217 items, 212 passed, 5 open
     - `r26 <r26_ci.rst>`_
   * - r27
     - release 1.4's top laid out again for the slow-corner clock slew target
     - top SIGNOFF OPEN on its power goal only (listed); clock slew 68.3 ps at SS in every mode, against 108.9 ps; the rise came with the west strip's wiring beside the trunk; the attempts and their costs are in the record
     - +22.9
     - 0
     - +15.8
     - 0
     - 0
     - 26,343 cells; logic 9.726 mW; scan wiring 13.11 %
     - `r27 <r27_lp_clock_slew.rst>`_
   * - r28
     - CI alone, after release 1.4's top was laid out again
     - at e8ba8ed passed in 1,998 s, memory peak at least 41.8 GB, and at 8ca6128 in 1,924 s, peak 40.3 GB; release 1.4's top built again as in run r27
     -
     -
     -
     -
     -
     - 217 items, 212 passed, 5 open
     - `r28 <r28_ci.rst>`_
   * - r29
     - release 1.4's top laid out again for its logic power, with the place-and-route tool's cures of nets that neighbours may throw turned off, power priced in placement and repair, and slow tree nets split after the tree
     - top SIGNOFF OPEN on its power goal only (listed), 9.272 mW against run r27's 9.726 and run r25's 9.612; clock slew 64.2 ps at SS in every mode; flat timing +37.7 ps, +13.7 ps; the attempts are in the record
     - +43.0
     - 0
     - +11.6
     - 0
     - 0
     - 18,545 cells, 2,576 of them repair buffers; logic 9.272 mW; scan wiring 12.57 %
     - `r29 <r29_lp_power_back.rst>`_
   * - r30
     - CI alone, after release 1.4's top was laid out again for its logic power
     - at d95ee42 passed in 1,281 s, memory peak 43.5 GB, and at b589cf3 in 1,116 s, peak 43.8 GB; release 1.4's top built again as in run r29
     -
     -
     -
     -
     -
     - 217 items, 212 passed, 5 open
     - `r30 <r30_ci.rst>`_
   * - r31
     - release 1.4's top with the configuration copies at each slice's north edge gated, and its flow's setup exception for the slices' chain outputs named at the fail-wire select, so that synthesis gates them
     - top SIGNOFF PASS, 8.991 mW against the 9.2 mW goal (run r29 9.272); slice SIGNOFF PASS again on the same layout; clock slew 66.2 ps at SS in every mode; flat timing +8.5 ps, +13.7 ps
     - +6.7
     - 0
     - +17.5
     - 0
     - 0
     - 19,139 cells, 2,835 of them repair buffers, 70 clock gates; logic 8.991 mW; scan wiring 12.56 %
     - `r31 <r31_lp_feed_gates.rst>`_
   * - r32
     - CI alone, after release 1.4's top was signed off with gated configuration copies
     - at 27e97bc passed in 1,159 s, memory peak 41.8 GB; release 1.4's top built again as in run r31
     -
     -
     -
     -
     -
     - 219 items, 214 passed, 5 open
     - `r32 <r32_ci.rst>`_
   * - r33
     - releases 1.0 and 1.1.1 with the route mend, which routes again the two nets of release 1.0's top that stood 14 nm from a slice's rail via stack on M3; the metal spacing check; ``make signoff`` on a clean clone, stopped at release 1.4's pair
     - tops of releases 1.0, 1.1.1, 1.2 and 1.3.1 SIGNOFF OPEN on the listed ``scan_out[71:8]`` slack alone, slices SIGNOFF PASS; no gap under 18 nm on M2 and M3 at any level
     - +18.0
     - 0
     - +11.8
     - 0
     - 0
     - release 1.0's top 322,710 um of wire; scan wiring 12.93 %
     - `r33 <r33_route_mend.rst>`_
   * - r34
     - CI alone, after the route mend and the metal spacing check
     - at 0b08e20 passed in 3,269 s, memory peak 41.1 GB; release 1.0's top built again as in run r33
     -
     -
     -
     -
     -
     - 235 items, 230 passed, 5 open
     - `r34 <r34_ci.rst>`_
