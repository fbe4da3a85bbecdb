r01: first synthesis and the choice of PATHS
============================================

Both levels were synthesized at full size with ``PATHS`` = 16, at the slow corner with all three
thresholds, registers kept as written.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
     - Planned cells
   * - slice
     - 12,185
     - 3,390
     - 4,585, of which 2,809 are the ten macros
     - 35,000
   * - top, own cells
     - 13,484
     - 4,204
     - 2,022
     - 30,000

The slice is about a third of the planned size. The plan's estimate assumed far more logic per lane than
the update loop needs: a lane is a 2:1 mux, an 8-bit shifter and a saturating adder for each of its two
estimates, and most of the slice's cells are the pipeline registers of the 256-bit word and its forwarding
history. ``PATHS`` stays at 16. It is the largest value that keeps ten macros a slice (``PATHS`` of 17 to
24 needs 12), and the specification fixes ten macros a slice and 80 in all. No logic is added to reach the
planned count. The whole block is therefore about 111,000 cells with the eight slices, against the
specification's estimate of 310,000, and the outline is derived from the measured cells (r03).
