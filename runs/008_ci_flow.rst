Landing checks on a clean clone
===============================

The CI command ran on a fresh clone of commit 5545167 with an empty home
folder and six threads, and passed in 16 minutes:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 33 s
   OPEN  mutants      1 of 2 items passed, 338 s
   equiv: PASS
   PASS  constrained  26 of 26 items passed
   25 passed, 0 failed          (floorplan check, one item open)
   17 passed, 0 failed          (scan flush)
   28 passed, 0 failed          (reset run, RTL and netlist each)

The bench fixes of the window and the beat pipeline raised the cell count
from 65,045 to 65,714 at synthesis. Placement then met both functional modes
at SS with ideal clocks, so the trial netlist is within the 5% of the period
that was asked of it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS r64 (ps)
     - WNS r32 (ps)
     - SLVT share
     - Cells placed
   * - place-w11
     - +36.9
     - not measured
     - 10.1%
     - 72,223
   * - place-ci
     - +67.9
     - +505.0
     - 6.5%
     - 72,631

The mutant check stays open at 22 of 30 caught, against the bar of 26. Hold,
the clock tree and anything after placement were not part of this run.
