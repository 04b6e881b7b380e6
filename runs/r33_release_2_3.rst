r33: release 2.3 from a clean checkout
======================================

A clean clone of commit f1c200d under the project's parent, with an empty
build folder and the lock copied in (LOCK PASS), ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both grades, signed off the
three configurations of releases 1.2 and 2.0 and ran their own checks, then
release 2.1's frame-counter ECO and release 2.3's fix ECO of each grade, each
with its views, its sign-off and its own checks. The two grades ran side by
side, and the run took 112 minutes and exited 0. ``signoff run --release``
then ran on both fix configurations in the same checkout, one after the
other, each with its own output folder.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir
   SIGNOFF PASS gyulor_pdm-eco: 29 passed
   SIGNOFF PASS gyulor_pdm_1250: 28 passed
   SIGNOFF PASS gyulor_pdm-frames: 29 passed
   SIGNOFF PASS gyulor_pdm_1250-frames: 29 passed
   SIGNOFF PASS gyulor_pdm-fixes: 29 passed
   SIGNOFF PASS gyulor_pdm_1250-fixes: 29 passed
   own checks passed, frames checks passed, fixes checks passed   (both grades)

   signoff run signoff/gyulor_pdm_fixes.toml --release:
   SIGNOFF PASS gyulor_pdm-fixes: 30 passed    (18 minutes, beside a CI run)
   signoff run signoff/gyulor_pdm_1250_fixes.toml --release:
   SIGNOFF PASS gyulor_pdm_1250-fixes: 30 passed    (18 minutes, run alone)

The block configuration of the 1.1 GHz grade stays open on the drop of the
base grid, which the hot-spot straps of its hand-off configuration close, as
in every release since 1.2.

Earlier releases. The release 2.1 databases and the fix databases equal those
of the development build of r32 (DEF and synthesized netlist, the tools'
header lines aside). ``--record`` left every row of ``runs/signoff.csv`` of
the five earlier configurations as it was, so releases 1.2, 2.0 and 2.1 keep
their verdicts and figures with the constraints and scripts of this commit,
and it added the rows of the two fix configurations.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 GHz, release 2.1
     - 1.1 GHz, release 2.3
     - 1.25 GHz, release 2.1
     - 1.25 GHz, release 2.3
   * - setup func and mbist, SS (goal: within 2 ps)
     - +31.266 ps
     - +31.266 ps
     - +17.019 ps
     - +17.156 ps
   * - setup shift, SS (goal: within 2 ps)
     - +1,545.4 ps
     - +1,545.2 ps
     - +1,540.5 ps
     - +1,542.0 ps
   * - hold, every mode, FF (goal: at least +9 ps)
     - +9.905 ps
     - +9.905 ps
     - +9.890 ps
     - +9.890 ps
   * - power over the sustained stream
     - 70.41 mW
     - 70.42 mW
     - 80.97 mW
     - 80.99 mW
   * - worst static drop
     - 2.28%
     - 2.28%
     - 1.96%
     - 1.96%
   * - clock skew
     - 35.7 ps
     - 35.7 ps
     - 31.0 ps
     - 30.9 ps
   * - cells added, removed, moved by the ECO
     - 492, 0, 0
     - 272, 96, 0
     - 534, 0, 0
     - 272, 95, 0
   * - nets rerouted
     - 762
     - 871
     - 1,221
     - 1,375
   * - synthesized cells
     - 50,040
     - 50,180
     - 50,178
     - 50,083

The release 2.3 functional figures include ``test_mbist_en``, which release
2.1's did not time. Its paths are not among the worst: +144.7 ps of setup at
SS and +70.0 ps of hold at FF in the 1.1 GHz grade, +123.6 and +59.4 ps in the
1.25 GHz grade (``make check-bist-request`` among the fix checks).

CI (``.ci/run`` on a clean clone of 2cdbd44, empty HOME and a bare
environment) passed in 1,005 s while the 1.1 GHz release run ran beside it.

Not run: the sign-off of release 2.2's spare configurations, which are in
development on release 2.1's databases and are now signed off apart from the
release run (``make signoff-spares``).
