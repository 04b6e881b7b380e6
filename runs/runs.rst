Runs
====

One row for each run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty; before the clock
tree the clocks are ideal. Cell counts are those of the synthesized netlist
(all cells, macros included), area is the standard-cell area without macros.
The fakeram Liberty view is typical only, so every figure that rests on the
macros' timing is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - cell area um2
     - WNS ps
     - TNS ps
     - hold
     - overflow
     - DRC
     - record
   * - r01
     - working tree before d8d00d2
     - placement
     - 46,885
     - 7,335
     - -31.0
     - -14,794
     - not run
     - not run
     - not run
     - r01_first_synthesis.rst
   * - r02
     - d8d00d2 (parameter overridden)
     - synthesis, 4 to 7 directions
     - 47,763 to 53,989
     - 7,624 to 8,584
     - not run
     - not run
     - not run
     - not run
     - not run
     - r02_sizing.rst
   * - r03
     - 15f23e3
     - detailed placement
     - 49,556
     - 7,914
     - +30.6
     - 0
     - not run
     - not run
     - not run
     - r03_placement.rst
   * - r04
     - 3f6eeb3
     - routed, GDS
     - 49,544
     - 9,620 (placed)
     - +22.2
     - 0
     - +2.3 ps
     - 0
     - 0
     - r04_route.rst
   * - r05
     - 86692da
     - whole sign-off
     - 49,732
     - 9,607 (placed)
     - +25.6
     - 0
     - -0.8 ps (shift, FF)
     - 0
     - 0
     - r05_signoff.rst
