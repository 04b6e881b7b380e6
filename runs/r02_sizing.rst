r02: sizing the edge directions
===============================

The number of edge directions moves the gradient and interpolator area and
nothing else. Synthesis was run on the RTL of commit d8d00d2 with the top's
``EDGE_DIRECTIONS`` overridden, with the same settings as the flow (slow
corner, RVT and LVT, registers kept):

.. list-table::
   :header-rows: 1

   * - EDGE_DIRECTIONS
     - cells
     - flip-flops
     - cell area um2
     - from 50,000
   * - 4
     - 47,763
     - 12,897
     - 7,623.6
     - -2,237
   * - 5
     - 49,586
     - 13,227
     - 7,919.5
     - -414
   * - 6
     - 51,967
     - 13,519
     - 8,267.6
     - +1,967
   * - 7
     - 53,989
     - 13,823
     - 8,584.0
     - +3,989

Five directions come nearest the planned size, and the parameter was set to 5
in commit 612281f. Each direction costs about 2,100 cells. The synthesis
estimate at 5 directions missed the clock by 68 ps on the path from the core
reset synchronizer to ``m_axis_tvalid``, an estimate of a long wire that
placement (r03) does not confirm.
