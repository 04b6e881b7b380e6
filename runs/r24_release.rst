r24: release 2.0 again, with the 1.25 GHz grade's view SDC of each corner
=========================================================================

Release 2.0 (run r22, commit 8a7c685) left one own check of the 1.25 GHz
grade open, the read-back of its view SDC. Run r23 found the cause and wrote
the grade's SDC for each mode and corner (commit af02818). This run repeats
the release from a clean clone of af02818 under the project's parent folder,
with an empty build folder and the lock check applied. ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` built and signed off both grades in 127
minutes, and the same checkout then ran ``signoff run
signoff/gyulor_pdm_eco.toml --release`` and ``signoff run
signoff/gyulor_pdm_1250.toml --release``, one after the other.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyulor_pdm-eco: 29 passed;
   not applicable: antenna, rebuilt, levels, faults, record
   own checks passed                                   (1.1 GHz grade)
   SIGNOFF PASS gyulor_pdm_1250: 28 passed;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed                                   (1.25 GHz grade)
   make signoff exit 0 after 7622 s
   signoff run signoff/gyulor_pdm_eco.toml --release:    (27 minutes)
   PASS  lock         2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gyulor_pdm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/gyulor_pdm_1250.toml --release:   (29 minutes)
   PASS  lock         3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gyulor_pdm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both grades rebuilt byte for byte. The synthesized netlists and final DEFs of
both grades, and the 1.1 GHz grade's hand-off DEF, equal r22's (and so r17's
for the 1.1 GHz grade), the tool's header lines aside. ``--record`` wrote the
same 19 figures of each configuration to ``runs/signoff.csv`` as r22, so the
file is unchanged. The block configuration of the 1.1 GHz grade stays open on
its two ``ir`` rows, which ``signoff/pending`` lists by design, and nothing
else is pending.

The grade's own checks all passed, the read-back among them, now exactly:

.. code-block:: text

   scan shift: PASS, 16 chains shifted 1145 cycles on build/grade_1250/flow/results/final.v
   memory BIST without faults on final.v: PASS, BENCH PASS
   memory BIST with faults on final.v: PASS, BENCH PASS
   utilization: PASS, starting 51.93% against at most 60% in the fixed outline
   SLVT share: PASS, 7.8% of logic cells against at most 25%
   clock tree: PASS in every corner and mode
   sdc readback SS func: PASS, setup 16.231 ps (sign-off 16.231, difference +0.000), hold 22.915 ps (sign-off 22.915, difference +0.000)
   sdc readback TT func: PASS, setup 103.225 ps (sign-off 103.225, difference +0.000), hold 15.067 ps (sign-off 15.067, difference +0.000)
   sdc readback FF func: PASS, setup 151.007 ps (sign-off 151.007, difference +0.000), hold 9.659 ps (sign-off 9.659, difference +0.000)
   sdc readback: PASS in every corner and mode
   latency: PASS, 6184 cycles from the first pixel in to its result out, against 3 x 4096 / 2 + 64 = 6208 (24 to spare)
   equivalence: eqcheck exit 0 (pass)
   parasitics: PASS, the grade's extraction and global-route estimates within 3% of the sign-off's

The 1.1 GHz grade's read-back is release 1.2's, with one SDC a mode for
every corner (+0.447 ps at TT, -0.062 ps at FF in func and mbist).

Figures are r22's, since both layouts are the same. The sign-off counts
49,732 synthesized cells in the 1.1 GHz grade and 49,720 in the 1.25 GHz
grade, without the macros. Earlier records gave the grade synthesis' own
count of 49,732, which includes the twelve macros.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz grade (hand-off)
     - 1.25 GHz grade
   * - worst setup slack, SS
     - +31.265 ps
     - +16.231 ps
   * - worst hold slack, FF
     - +9.905 ps
     - +9.659 ps
   * - power over the virus stream
     - 70.23 mW
     - 80.73 mW (20.85 mW in the macros)
   * - worst drop, VDD and VSS
     - 15.7 mV, 15.9 mV
     - 13.7 mV (1.95%), 12.4 mV (1.78%)
   * - own SDC read-back, largest setup difference
     - +0.447 ps (TT)
     - +0.000 ps (every corner and mode; r22 +1.703 ps at SS)

Run beside the release on the working tree's grade build, which is the same
layout: ``make GRADE=1250 own-checks-bad`` rejected every bad case (761 s),
and the project's own power-virus measurement of the grade's final netlist
(``make GRADE=1250 POWER_FROM=first_output power-virus check-power-virus``,
879 s for the netlist run) gave 80.30 mW at TT over the stream from the first
output beat, with the twelve macros at 1.71 mW each, against the sign-off's
80.73 mW. Every window register bit toggled in 0.49 of the cycles or more, and
99.9% of the cycles accessed a macro.

The grade's DRC draw counts one stock rule more than the 1.1 GHz grade's:
GATE.S.1, 11 markers at one spot, (98.05, 184.7) um, on the east edge of one
flipped FAx1_ASAP7_75t_L cell of the line buffer (``u_line_buffer._07068_``)
against the LVT filler beside it. It is a rule that stock blocks of the kit
break as well, and the sign-off's DRC check counts it without judging it.
Whether the same pair of cells breaks it elsewhere is not known, since the
draw covers 135 of the die's 675 windows.

``.ci/run`` passed on a clean clone of commit 2935444, which adds the
one-cycle reset bench to CI and this record, with an empty HOME and a bare
environment in 17 minutes (both grades, every bad case rejected).
