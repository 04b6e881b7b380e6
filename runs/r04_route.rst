r04: clock trees, routing and GDS
=================================

The placed design of r03's RTL (``EDGE_DIRECTIONS`` = 5, unchanged since
612281f) was taken through the clock trees, routing, fill and the GDS merge
by ``make final`` with the scripts of commit 3f6eeb3 (8 threads: clock tree
46 s, routing 49 s, final database and parasitics 18 s, GDS 95 s).

Clock trees. The core tree is built from the inner corner of the L with clock
wires estimated on M5, and the ``lite_clk`` tree is padded to the core tree's
mean insertion. Flow figures on the routed, extracted layout:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion ps
     - core_clk skew ps
     - lite_clk insertion ps
     - lite_clk skew ps
   * - slow
     - 213.6 to 253.5
     - 40.0
     - 239.5 to 244.7
     - 5.2
   * - fast
     - 129.9 to 157.1
     - 27.2
     - 146.8 to 152.1
     - 5.3

The project's clock check, which also counts the macros' clock pins and reads
every mode, measured 230.0 to 274.2 ps for ``core_clk`` at SS with 44.2 ps of
skew, 256.9 to 262.8 ps for ``lite_clk``, and 13.1 ps between the two clocks on
the paths that join them (limits 350, 420 and 80 ps).

Routing. Global routing with layer adjustments of 0.2 on M2, 0.1 on M3 to M5
and 0.05 on M6 and M7 left one track of overflow on one gcell edge at the
macro channel of bank 0 (x 70.1, y 99.2 um), which detailed routing cleared:
0 violations, 570,060 um of wire, no antenna violations (the kit states no
antenna rules). The router's check also reports 76 markers at the pins on the
notch's inner edge, where the die outline turns; the sign-off command's own
routing check, which reruns the checker and leaves out markers at its tiles'
edges, passes.

Timing, flow figures at the end (slow: setup +18.3 ps, hold +24.9 ps; fast:
hold +9.1 ps). The sign-off command's timing groups on this layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
         note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       21 of 21 items passed
   figures: period_ns=0.909 setup_slack_ns=0.022167 hold_slack_ns=0.002306

A first run failed ``electrical`` on 29 ports with no buffer between the pin
and logic (``port_buffers``); the flow now buffers every input and output
port, and the second run passed.

Layout and decks, on the same GDS:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  drc          3 of 3 items passed
         note: the deck ran on 135 of the die's 675 windows; --seed draws others
         note: 71987 markers lie in 13 rules that stock blocks break too, and are not judged

The fakeram macro has no layout in the kit, so the GDS holds it as an empty
cell that the decks take as a black box of its LEF pins.
