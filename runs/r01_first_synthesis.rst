r01: first synthesis and placement
==================================

The first synthesis of the full RTL, at four edge directions, replaced the
plan's area estimate. It was made from a working tree shortly before commit
d8d00d2, while the units were still being finished, so it cannot be rebuilt
from a commit; its figures only fixed the die and showed the first paths.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r01
   * - cells
     - 50,000
     - 46,885
   * - flip-flops
     - 11,200
     - 12,497
   * - standard-cell area
     - 7,200 um2
     - 7,335 um2

The die came out at 147.4 by 442.3 um for 52% at the floorplan, close to the
plan's 143 by 430 um.

Placed timing missed by 31 ps (TNS -14.8 ns). The worst paths ran from the
window register into the guide's vertical sums, each a chain of full adders
that synthesis had built as a ripple::

    Startpoint: u_window.window_q[301]
    Endpoint: u_guide.g_row[2].g_col[1].g_vertical.sum_q[12]
      ... FAx1 CON x 14 ...
    slack (VIOLATED) -31.0

Before the front units were committed (b39c7ca), their stages were rebalanced:
the gradient's absolute differences got a stage of their own ahead of the
four-term sums, and its comparison tree became all-pairs comparisons. In r03
the guide's sums are no longer among the failing paths.
