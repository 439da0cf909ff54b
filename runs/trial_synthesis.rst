Trial synthesis for the lane count
==================================

The plan sets ``LANES`` to the value from 4 to 8 whose synthesis comes
nearest 80,000 cells.  The RTL was synthesized with ``tools/synth.tcl``
and the fast-mode constraints at several lane counts, three times as the
RTL grew: with stand-ins for the matcher and reorder buffer
(trial-lanes-*), with the first whole RTL (trial-whole-*), and with the
RTL of place-5, after the lane was reworked (trial-current-*).  The last
set is the one to choose from.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated miss at 714 ps
   * - trial-current-8
     - 8
     - 124,176
     - 37,407
     - 19,106
     - 106 ps
   * - trial-current-6
     - 6
     - 100,336
     - 30,687
     - 15,515
     - 106 ps
   * - trial-current-5
     - 5
     - 90,711
     - 27,325
     - 13,852
     - 132 ps
   * - trial-current-4
     - 4
     - 78,494
     - 23,965
     - 12,067
     - 177 ps

Each lane costs about 11,400 cells and 3,400 registers.  Four lanes
come nearest 80,000 cells.  Eight lanes come to 124,000, under the
specification's ceiling of 160,000 but above the 110,000 cells at which
sign-off is known to fit this machine in one level.  The choice is not
made by these runs.  The misses are estimates of synthesis before any
placement, and the worst path differs at each count (the intake's lane
state at 8, the reorder buffer's head slot at 5 and 6, the fetch unit's
beat address at 4).

The first whole RTL had 165,657 cells at eight lanes and 98,699 at four,
and synthesis found its clock out of reach (284 ps) on the fetch unit's
beat address adder.  SLVT cells were at most 5.8% of the synthesized
cells in every trial, against the limit of 35%.

With the whole RTL
------------------

Once the matcher and reorder buffer were written and the lane was cut
from about 16,000 to 10,000 cells, the whole RTL was synthesized again
at four lane counts (same script and constraints).

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells
     - Registers
     - Area (um2, with macros)
     - Estimated miss at 714 ps
   * - trial-full-4
     - 4
     - 78,494
     - 23,965
     - 22,014
     - 177 ps
   * - trial-full-5
     - 5
     - 90,711
     - 27,325
     - 25,157
     - 132 ps
   * - trial-full-6
     - 6
     - 100,336
     - 30,687
     - 28,178
     - 106 ps
   * - trial-full-8
     - 8
     - 124,176
     - 37,407
     - 34,484
     - 106 ps

A lane costs about 11,400 cells and the rest of the engine about 33,000,
four times the plan's figure for the demand path alone.  By the plan's
rule the lane count nearest 80,000 cells is taken, so ``LANES`` is 4.
Eight lanes would also lie above the 110,000 cells that a whole sign-off
run fits on this machine.  With four lanes the engine has 24 memories
instead of 44, and it can stage at most 500 lines per 1,000 cycles, so the
specification's goal of 900 cannot be met by this configuration.
