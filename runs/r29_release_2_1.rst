r29: release 2.1 from a clean checkout
======================================

A clean clone of commit c95022c under the project's parent, with an empty
build folder and the lock copied in (LOCK PASS), ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both grades, signed off the
three configurations of releases 1.2 and 2.0 and ran their own checks, then
ran the frame-counter ECO of each grade, now with the guarded shift paths of
r28, with its views, its sign-off and its own checks. The two grades ran side
by side, and the run took 155 minutes and exited 0. ``signoff run
--release`` then ran on both ECO configurations in the same checkout, each
with its own output folder. They were started side by side, and after ten
minutes the machine ran out of memory and killed the 1.25 GHz run; it was
started again once the 1.1 GHz run had ended, and ran alone.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir
   SIGNOFF PASS gyulor_pdm-eco: 29 passed
   SIGNOFF PASS gyulor_pdm_1250: 28 passed
   SIGNOFF PASS gyulor_pdm-frames: 29 passed
   SIGNOFF PASS gyulor_pdm_1250-frames: 29 passed
   own checks passed                      (1.1 GHz and 1.25 GHz hand-off databases)
   frames checks passed                   (both ECO databases)

   signoff run signoff/gyulor_pdm_frames.toml --release:
   SIGNOFF PASS gyulor_pdm-frames: 30 passed    (32 minutes)
   signoff run signoff/gyulor_pdm_1250_frames.toml --release:
   SIGNOFF PASS gyulor_pdm_1250-frames: 30 passed    (28 minutes, run alone)

The release runs add the ``record`` check, which holds the figures to the
rows that ``--record`` had just renewed, so they pass 30 checks with nothing
open.

Releases 1.2 and 2.0. The synthesized netlists and final DEFs of both grades
and the 1.1 GHz hand-off DEF equal those of r27 (and so r24) byte for byte.
The three configurations give r24's verdicts, and ``--record`` left their
rows of ``runs/signoff.csv`` as they were. It renewed the rows of the two ECO
configurations, whose layouts changed in r28: wire length, cell area, power
and, in the 1.25 GHz grade, the worst setup slack.

ECO databases
-------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 GHz, release 2.0
     - 1.1 GHz, ECO
     - 1.25 GHz, release 2.0
     - 1.25 GHz, ECO
   * - setup func and mbist, SS (goal: within 2 ps)
     - +31.265 ps
     - +31.266 ps
     - +16.231 ps
     - +17.019 ps
   * - setup shift, SS (goal: within 2 ps)
     - +1,546.3 ps
     - +1,545.4 ps
     - +1,535.2 ps
     - +1,540.5 ps
   * - hold, every mode, FF (goal: at least +9 ps)
     - +9.905 ps
     - +9.905 ps
     - +9.659 ps
     - +9.890 ps
   * - hold func, SS
     - +30.2 ps
     - +30.2 ps
     - +22.9 ps
     - +22.9 ps
   * - clock skew
     - 23.5 ps
     - 35.7 ps
     - 27.5 ps
     - 31.0 ps
   * - power over the sustained stream
     - 70.23 mW
     - 70.41 mW
     - 80.73 mW
     - 80.97 mW
   * - worst static drop
     - 2.28% (15.9 mV)
     - 2.28% (15.9 mV)
     - 1.95% (13.7 mV)
     - 1.96% (13.7 mV)
   * - synthesized cells
     - 49,732
     - 50,040
     - 49,720
     - 50,178
   * - cells added, removed, moved, resized
     -
     - 492, 0, 0, 0
     -
     - 534, 0, 0, 0
   * - nets rerouted
     -
     - 762
     -
     - 1,221
   * - wire length
     - 564,800 um
     - 576,683 um
     - 579,789 um
     - 600,368 um

The frozen placement check passed with no start cell moved or removed in
either grade. The own scan shift check shifted all 16 chains on both ECO
netlists (1,149 cycles): the core chains hold 872 to 877 flops (872 and 873
before) and the ``lite_clk`` chain 144 (143 before). Both LEF abstracts equal
release 2.0's, 1,004 statements of 309 pins. The two-step proof of each ECO
netlist against the patched RTL ended EQUIVALENT in both steps.

The ECO's layouts are those of r28: the ECO stage is deterministic at eight
threads, and the sign-off's figures equal r28's partial run.

Bad cases
---------

``make frames-checks-bad`` ran in the release checkout after the release
runs, on both ECO databases (4 minutes each). Every bad case was rejected:
the cut scan chain, the reset outputs with ``s_axil_rvalid`` left without
reset, BIST with unseen and with stuck faults, the overfull floorplan and
layout, the SLVT-heavy netlist, the slow clock tree, the SDC without an input
delay, the late workload, the two-level netlist, the ECO netlist with one
gate changed and the abstract with one pin moved, and in the 1.25 GHz grade
also the flow's extraction against the sign-off's.

CI (``.ci/run``, bare environment, empty HOME) passed in 19 minutes on a
clean clone of fdda2d0, the commit that recorded this run.
