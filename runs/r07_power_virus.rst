r07: power-virus workload on the r05 final netlist
==================================================

The power-virus stimulus became a deliverable with its own make targets, and
we measured it on the r05 final netlist and parasitics: the window register
toggles, the macro accesses and the power by unit. The stimulus is the case
``workload`` of the case generator, uniform 12-bit noise over 16 lines of 4,096
pixels, driven by the testbench's ``test=workload``. For comparison the
generator gained a natural frame of the same size, the case ``scene``.
Regenerating ``tests/cases`` left every existing case byte for byte as it was.

What was run, with ``CHECK_NETLIST`` and ``CHECK_SPEF`` naming the r05
``final.v`` and ``final.spef``:

.. code-block:: text

   make power-virus
   make build/power_virus/scene/activity.saif
   make power-virus POWER_FROM=first_output POWER_VIRUS=build/power_virus/steady
   make check-power-virus
   make check-power-virus POWER_FROM=first_output POWER_VIRUS=build/power_virus/steady
   make check-power-virus-bad
   make power-virus-compare

Each case runs first on the RTL (5 s, ``BENCH PASS``), which fixes the window
from the edge of the first input beat to that of the last output beat, and
then on the netlist, which writes the SAIF of that window and stops at its end
after every output beat has been checked. The netlist runs took 858 s (virus),
709 s (scene) and 804 s (virus from the first output beat) on a shared machine,
and each measurement about 5 minutes, most of it the timer session.

.. code-block:: text

   run window: 38952 cycles from the edge of the first input beat (29.575 ns) to that of
   the last output beat (35474.985 ns), 32768 input and 32768 output beats
   macro accesses: 38914 of 38952 cycles (99.90%), 3.00 macros each; none in the first 2
   and the last 36 cycles, 0 gaps between
   window registers: 636 bits, toggles per cycle min 0.414 (u_window.window_q[199]$_DFF_P_),
   mean 0.442, max 0.509, over 38952 cycles (35446.319 ns of activity)
   window registers unknown for at most 15.8% of the activity (6150 cycles)
   power virus workload: PASS, every window register bit toggles in at least 0.25 of the
   cycles and the macros are accessed in 99.90% of them

Every one of the 233,140 cell pins took its activity from the file. The virus
against the natural scene, and the virus from its first output beat on:

.. list-table::
   :header-rows: 1

   * - figure
     - scene
     - virus
     - virus from the first output beat
   * - window bit toggles per cycle, lowest
     - 0.024
     - 0.414
     - 0.492
   * - window bit toggles per cycle, mean
     - 0.321
     - 0.442
     - 0.500
   * - window bits below 0.25, never toggling
     - 206, 0
     - 0, 0
     - 0, 0
   * - cycles with a macro access
     - 99.90%
     - 99.90%
     - 99.90%
   * - ``u_window``, ``u_guide``, ``u_gradient``, mW
     - 4.82, 4.89, 5.56
     - 5.82, 5.85, 7.21
     - 6.32, 6.53, 8.13
   * - ``u_polarization``, ``u_line_buffer``, mW
     - 9.66, 2.77
     - 11.62, 2.99
     - 12.78, 3.18
   * - clock tree buffers, top, mW
     - 7.24, 3.43
     - 7.24, 4.58
     - 7.26, 5.18
   * - cells, mW
     - 40.56
     - 47.97
     - 52.34
   * - total with 12 macros at 1.5 mW, mW
     - 58.56
     - 65.97
     - 70.34

The virus draws 1.13 times the scene's power (1.18 times for the cells alone),
so no stronger full-swing stimulus was needed. The per-unit table of every
unit is in the specification's section "Power-virus workload". The sign-off's
own power check of r05 gave 104.0 mW over the same window, of which 55.5 mW
for the macros by its own account, which leaves 48.5 mW for the cells against
our 47.97 mW.

Two findings shaped the measurement. First, the window registers are unknown
and still for the first 6,150 cycles: while the first three lines come in, the
lines above them are read from macros that hold nothing yet. Those cycles
count no toggles, which is why the whole-window mean is 0.442 and the steady
part's 0.500. The targets therefore take ``POWER_FROM=first_output`` for the
steady state of a stream, and the specification gives both. Second, the timer
found only 18,715 of the 233,140 pins in the simulator's SAIF at first, since
that file escapes the dots and dollar signs of the flat netlist's instance
names. The measurement gives the timer a copy with those two escapes taken
out, and it fails unless every pin is annotated.

The checks were seen to fail on bad inputs. ``make check-power-virus-bad``
measured the scene and was rejected with ``MISS 206 window register bits
toggle in fewer than 0.25 of the cycles``. A copy of the virus trace with 100
cycles of accesses removed gave ``MISS 1 runs of cycles without a macro access
between the first and the last access`` and ``MISS macro accesses in 99.65% of
the cycles, below 99.8%`` (exit 1). The comparison with its inputs swapped
failed (exit 1), and a measurement without an activity file stopped with
``CANNOT RUN`` (exit 2).

Not checked: the power is our estimate at the typical corner only, from a
zero-delay simulation that counts no glitches, and with the macros at the
specification's 1.5 mW each instead of their placeholder Liberty (37.3 mW for
the twelve). The static drop was not rerun with this activity. No stimulus
stronger than uniform noise was sought, such as two frames back to back so
that the macros hold data from the start. The simulated period is 910 ps, not
909 ps, because the testbench's half period is rounded to 1 ps. The current
flow's netlist, with its ECO stage, was not measured.
