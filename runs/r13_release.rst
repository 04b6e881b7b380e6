r13: release 1.0 from a clean checkout
======================================

A clean clone of commit 08dcee7, with an empty build folder, built every
stage from synthesis to the GDS, the hot-spot ECO (``make handoff``), the
views and the pictures in 13 minutes, and then ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which found them built and ran ``signoff run`` whole on
the block's own configuration and on the hand-off configuration, each
recording its figures into ``runs/signoff.csv``, and the project's own checks
on the hand-off database. Then ``signoff run signoff/gyulor_pdm_eco.toml
--release`` ran on the same build. The layout and the hand-off database came
out byte for byte as those of r10 and r12, so the flow repeats at a fixed
thread count.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gyulor_pdm-eco (not signed off): 28 passed; open: goals;
   not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/gyulor_pdm_eco.toml --release:
   SIGNOFF FAIL gyulor_pdm-eco (not signed off): 29 passed; failed: goals;
   not applicable: antenna, rebuilt, levels, faults
   FAIL  goals        2 of 8 items passed
         fail setup_slack_func_SS_ns: 0.031184 (at least 0.031265)
         fail hold_slack_func_FF_ns: 0.009859 (at least 0.009905)

.. list-table::
   :header-rows: 1

   * - figure
     - block (before the straps)
     - hand-off database
   * - worst setup slack (func and mbist, SS)
     - +31.265 ps
     - +31.184 ps
   * - worst hold slack (every mode, FF)
     - +9.905 ps
     - +9.859 ps
   * - static drop (worst rail)
     - 2.80% (19.6 mV, VDD)
     - 2.07% (14.5 mV, VSS); VDD 1.97%
   * - power at the workload
     - 66.86 mW
     - 66.87 mW
   * - clock skew, port skew
     - 23.5 ps, 16.9 ps
     - 23.3 ps, 16.8 ps
   * - placed cells, cell area, utilization
     - 56,174, 9,571 um2, 41.5%
     - the same; no cell added, moved or resized
   * - wire length, router violations, DRC
     - 564,800 um, 0, 0
     - 564,833 um, 0, 0

The own checks passed on the hand-off database: scan shift through all 16
chains (14 of 872 flops, 2 of 873 and the lite_clk chain of 143) with no
wrong bit in 1,145 cycles, reset outputs on the RTL and the netlist, memory
BIST clean and with a fault in each of the twelve macros, utilization (51.87%
at the floorplan, 56.05% final), SLVT share 0%, the clock trees in every
corner and mode (at SS ``core_clk`` 252.9 to 277.7 ps with 24.8 ps of skew),
latency 6,184 cycles against 6,208, and flat timing. ``make signoff`` took
about 73 minutes with other runs of the machine beside it.

With ``--release`` nothing may be open, so the goals that the pending list
holds fail there, and the record check passes on the figures just recorded.
The hand-off database is not signed off. Its one open item is the ECO's own
goals, which ask for no loss of worst slack against the frozen layout and
miss by 0.08 ps of setup and 0.05 ps of hold, as in r12. Release 1.0 goes on
from this database; the README lists the miss with its cause.
