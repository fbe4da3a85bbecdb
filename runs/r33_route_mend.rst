r33: the route mend of release 1.0's top, the metal spacing check, and ``make signoff`` from a clean clone
=========================================================================================================

``make signoff`` on a clean clone of commit 18bc120, with its build folder outside the clone and an empty
``HOME``. The run was stopped when it reached release 1.4's pair (its slice's sign-off, its project checks and its top's
sign-off had started and were ended unfinished), whose sources and layouts the commits of this run do not
change (release 1.4's top's final DEF in the project's checkout is byte for byte that of runs r31
and r32, MD5 33d1385a9ac757a380a0e1993656b83d), so release 1.4's sign-off, checks and flat timing, and the
pending comparison at the end of ``make signoff``, did not run here; the comparison was run by hand on the
items that the run wrote (below). Sign-off's own bars were used, not the release bars.

What changed
------------

- ``make eco`` also synthesizes the mended RTL (``build/eco/cna_top/synth.v``), which sign-off's ``size``,
  ``equiv`` and ``gatesim`` of ``cna_top_eco`` read. Before, only the ECO's equivalence check, which runs
  after the sign-off runs, made it, so that ``make signoff`` from an empty build folder failed those three.
- The route mend stage (``flow/route_mend.tcl``), between ``route`` and ``final``, with the slice's metal
  beyond its outline (``scripts/block_overhang.py``). In release 1.0's top the router's check, with that metal
  as obstructions, found three violations (two ``Metal Spacing`` and one ``Lef58EolKeepOut`` on M3) on
  ``net2720`` and ``net13197``; both nets were routed again in one round and the check then found none. The
  routed DEF differs from the route stage's in those two nets alone. In the slice there is no such view, and
  in the grade's top the check found no violation.
- ``make metal-spacing``: every gap under 18 nm on M2 and M3 of each routed level's whole GDS.

Verdicts
--------

::

    SIGNOFF PASS cna_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cna_slice_1333: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cna_top (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN cna_top_eco (not signed off): 29 passed; open: slack; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF OPEN cna_top_1333 (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN cna_top_1333_eco (not signed off): 29 passed; open: slack; not applicable: lock, antenna, rebuilt, faults

A clean clone has no ``../shared/lock`` beside it, so ``lock`` is not applicable there; ``signoff lock``
passes in the project's checkout. Each top's open slack is ``output_setup`` on ``scan_out[71:8]`` in shift
and capture, as listed in ``signoff/pending`` and as in run r25: release 1.0 -636.4 ps at SS (-116.5 ps at
TT), release 1.1.1 -636.3 ps (-116.1 ps), release 1.2 -380.9 ps, release 1.3.1 -380.3 ps.

``cna_top_eco``'s ``size`` (2 of 2), ``equiv`` (6 of 6) and ``gatesim`` (24 of 24) pass, with the ECO's
synthesis made by ``make eco``. ``drc`` passes on every top, with 152 of the die's 756 windows. In the
project's checkout, ``signoff run signoff/cna_top.toml --only drc --seed 1`` on the mended top passed too
(3 of 3 items, 152 windows).

Timing
------

Worst slack in ps, as in run r25 at every level here:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (func, bist)
     - Hold, FF
     - ``scan_out[71:8]``, SS
   * - ``cna_top`` (release 1.0)
     - +18.0
     - +11.8
     - -636.4, listed
   * - ``cna_top_eco`` (release 1.1.1)
     - +18.0
     - +11.7
     - -636.3, listed

Flat timing of release 1.0's top with every slice's netlist in place: setup +37.5 ps and hold +3.9 ps in func
and bist; shift and capture at SS miss by 598.2 ps and 597.5 ps on ``scan_out[71:8]`` (listed) and meet at FF.
Release 1.1.1's: setup +22.5 ps and hold +3.8 ps in func and bist, shift and capture at SS miss by 597.2 ps
and 598.0 ps (listed). Release 1.2's shift and capture at SS miss by 352.1 ps and 351.9 ps, and release
1.3.1's by 352.4 ps and 334.6 ps (listed); release 1.3.1 meets func and bist by +16.6 ps of setup and +14.2
ps of hold.

Metal spacing
-------------

Gaps under 18 nm on M2 and M3, on the whole GDS (``make metal-spacing``):

.. list-table::
   :header-rows: 1

   * - Level
     - M2
     - M3
   * - release 1.0's top, before the route mend (project's checkout)
     - none
     - 2, of 14.0 nm, at (6.156, 315.384) and (6.156, 380.184) um
   * - release 1.1.1's top, before the route mend (project's checkout)
     - none
     - the same 2
   * - every slice and top of releases 1.0, 1.1.1, 1.2, 1.3.1 and 1.4, after it
     - none
     - none

Release 1.4's levels were measured in the project's checkout, the others in this run and in the checkout.
The builds of this run and of the checkout gave the same final DEFs of the tops of releases 1.0, 1.1.1, 1.2
and 1.3.1 (MD5 cd176474..., 23740f6b..., 4be247fb..., 84d6be10...).

Project checks
--------------

The project's checks of releases 1.0, 1.1.1, 1.2 and 1.3.1, flat timing of all four, the
ECO's own checks and the release bench (16 runs, 16 pass) ran as ``make signoff`` runs them. Their items,
compared by hand with ``signoff/pending`` (``scripts/pending_items.py --complete``)::

    PROJECT CHECKS FAIL: 221 items from 87 checks, 209 passed, 12 open on the pending list, 1 failed

The twelve open items are the four tops' scan wiring (12.93 %, 13.26 %, 13.45 % and 13.40 %, as in run r25)
and flat timing in shift and capture at SS of the four tops. The one failure is the row of ``signoff/pending``
whose item this stopped run never wrote, release 1.4's scan wiring. No item that was printed failed, and all
twelve metal spacing items passed. The memory peak was 36.8 GB of 47.

Not checked here
----------------

Release 1.4 was not signed off again in this run (see above), and no release run was made. The kit's deck
was not run on the whole die of any top; outside sign-off's windows only the M2 and M3 gaps that ``make
metal-spacing`` measures are checked.
