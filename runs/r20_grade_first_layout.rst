r20: first layout and drop of the 1.25 GHz grade
================================================

The grade's first layout came from ``make GRADE=1250 final gds`` at commit
5619d08 (the files of that commit, run from the working tree), with the grid
of ``flow/grade_1250/pdn.tcl``: M6 and M7 straps at 10.8 um over the whole L
from the floorplan on. The sign-off then ran the checks that a layout needs
before it is worth a whole run: ``signoff run signoff/gyulor_pdm_1250.toml
--only slack,clocks,electrical,sdc,constrained,power,ir``, 21 minutes on the
8-thread machine share.

The first pass needed one fix. Routing stopped at the fillers with ``No
fillers found for SLVTN``: a filler must match the implant of its
neighbours, and the flow listed only RVT and LVT fillers. The routing, ECO
and final scripts now take the list from ``FLOW_FILLERS``, which holds the
same four cells as before for the 1.1 GHz grade and adds the two SLVT ones
for the grade. The GDS merge likewise needed the SLVT cell layouts.

Results
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=81.679 period_ns=0.8 setup_slack_ns=0.027189 hold_slack_ns=0.00895

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, release 1.2 (r17)
     - 1.25 GHz grade (r20)
   * - worst setup slack, SS (sign-off)
     - +31.3 ps
     - +27.2 ps
   * - worst hold slack, FF (sign-off)
     - +9.9 ps
     - +9.0 ps
   * - worst setup slack, SS, router's extraction
     - +31.3 ps
     - +23.0 ps
   * - power over the virus stream
     - 70.2 mW
     - 81.7 mW (61.2 mW of cells)
   * - worst drop, VDD
     - 21.1 mV base grid, 15.7 mV with the hot-spot straps
     - 14.2 mV (2.03%) at (124.6, 278.9) um
   * - worst drop, VSS
     - 18.5 mV base grid, 15.9 mV with the hot-spot straps
     - 12.5 mV (1.78%) at (113.1, 321.8) um
   * - routing violations
     - 0
     - 0

The power came out close to the plan's 80 mW: the cells draw 61.2 mW
against the 59.0 mW that scaling release 1.2 by 909 / 800 gave, the rest
being SLVT leakage and the larger clock tree. Both rails stay under the
16.8 mV bar, with 2.6 mV (VDD) and 4.3 mV (VSS) to spare. The worst pins now
lie in the upper leg over the guide and gradient units. Below the waist
(y under 224.4 um), where release 1.2's worst VSS pin sat at (75, 166) um,
no pin drops more than 9.8 mV on either rail, and those pins are leaf clock
buffers just under the waist.

The sign-off's setup slack is 4 ps better than the router's own figure,
which comes from its extraction with about 15% more capacitance a net (see
r18). The grade needs no late strap ECO, and its grid stays as it is.

Not run here: the function checks, equivalence, DRC and LVS, which the
whole run of the grade covers.
