r15: release 1.1 from a clean checkout
======================================

A clean clone of commit ddfc230, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``. It built every stage from synthesis
to the GDS, the hot-spot ECO and the views, ran ``signoff run`` whole on the
block's own configuration and on the hand-off configuration, each recording
its figures into ``runs/signoff.csv``, and then the project's own checks on
the hand-off database. That took 73 minutes. The clone's parent folder holds
no copy of the locked limits, so the lock check did not apply there. A second
checkout of the same commit, with that recorded ``runs/signoff.csv`` and the
same build, then ran ``signoff run signoff/gyulor_pdm_eco.toml --release``
(24 minutes), where the lock check ran and passed.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 26 passed; open: ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyulor_pdm-eco: 28 passed;
   not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff run signoff/gyulor_pdm_eco.toml --release:
   PASS  goals        8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS gyulor_pdm-eco: 30 passed;
   not applicable: antenna, rebuilt, levels, faults

The block's layout and the hand-off DEF came out byte for byte as those of
r14, built in the working tree. The GDS files differ only in their header's
date. The block's own configuration is open on the drop alone, which its
pending rows give to the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - block (before the straps)
     - hand-off database
   * - worst setup slack (func and mbist, SS)
     - +31.265 ps
     - +31.265 ps
   * - worst hold slack (every mode, FF)
     - +9.905 ps
     - +9.905 ps
   * - worst hold slack (every mode, SS)
     - +30.103 ps
     - +30.168 ps
   * - static drop (worst rail)
     - 2.80% (19.6 mV, VDD); VSS 2.48%
     - 2.10% (14.7 mV, VDD); VSS 2.08%
   * - power at the workload
     - 66.86 mW
     - 66.86 mW
   * - clock skew, port skew
     - 23.5 ps, 16.9 ps
     - 23.5 ps, 16.9 ps
   * - placed cells, cell area, utilization
     - 56,174, 9,571 um2, 41.5%
     - the same; no cell added, moved, removed or resized
   * - wire length, router violations, DRC
     - 564,800 um, 0, 0
     - 564,800 um, 0, 0

The own checks passed on the hand-off database: scan shift through all 16
chains with no wrong bit in 1,145 cycles, reset outputs on the RTL and the
netlist, memory BIST clean and with a fault in each of the twelve macros,
utilization (51.87% at the floorplan, 56.05% final), SLVT share 0%, the clock
trees in every corner and mode (at SS ``core_clk`` 252.0 to 277.5 ps with
25.4 ps of skew, 0.9 ps more than in r13, since M9 no longer couples to the
trunks), latency 6,184 cycles against 6,208, and flat timing.

``.ci/run`` passed on a clean clone of the same commit in 534 s (with
``THREADS=4``, beside this run). ``make power-virus check-power-virus``
then ran in the working tree on the same hand-off database (18 minutes):
every window bit toggles in 0.414 of the cycles or more, 99.90% of cycles
access a macro, and the own power estimate is 66.07 mW. ``make
own-checks-bad`` ran there too and rejected every bad case. The read-back of
the handed-off SDC with the netlist and SPEF was not repeated, and was last
done on r11.
