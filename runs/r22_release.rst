r22: release 2.0 from a clean checkout
======================================

A clean clone of commit 8a7c685 under the project's parent folder, with an
empty build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It
built the 1.1 GHz grade from synthesis to its hand-off database and views,
ran ``signoff run`` whole on its block and hand-off configurations and its own
checks, and then did the same for the 1.25 GHz grade. That took 136 minutes.
The same checkout then ran ``signoff run signoff/gyulor_pdm_eco.toml
--release`` and ``signoff run signoff/gyulor_pdm_1250.toml --release``, one
after the other. The lock check applied in every run and passed.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyulor_pdm-eco: 29 passed;
   not applicable: antenna, rebuilt, levels, faults, record
   own checks passed                                   (1.1 GHz grade)
   SIGNOFF PASS gyulor_pdm_1250: 28 passed;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks failed: check-sdc-readback               (1.25 GHz grade)
   signoff run signoff/gyulor_pdm_eco.toml --release:    (30 minutes)
   PASS  lock         2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gyulor_pdm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/gyulor_pdm_1250.toml --release:   (31 minutes)
   PASS  lock         3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gyulor_pdm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.1 GHz grade
-----------------

The rebuilt grade is release 1.2's. Its synthesized netlist, final DEF and
final netlist equal those of r17 byte for byte, the tool's header lines
aside, and every recorded figure of ``gyulor_pdm`` and ``gyulor_pdm-eco`` in
``runs/signoff.csv`` came out unchanged: +31.265 ps setup and +9.905 ps hold
in every mode, 70.2 mW, 2.24% and 2.28% of drop with the straps, 3.01% and
2.65% without them, which stay in ``signoff/pending`` by design. Its own
checks all passed, with the same figures as in r17.

The 1.25 GHz grade
------------------

The grade's layout equals r21's byte for byte. Every check of the whole run
passed, and its 19 figures were recorded into ``runs/signoff.csv`` for the
first time. Its own checks passed but one:

.. code-block:: text

   scan shift: PASS, 16 chains shifted 1145 cycles
   memory BIST without faults on final.v: PASS; with faults on final.v: PASS
   utilization: PASS, starting 51.93% against at most 60% in the fixed outline
   utilization: PASS, 56.16% against the final layout's ceiling of 75%
   SLVT share: PASS, 7.8% of logic cells against at most 25%
   SS func: core_clk tree, 13094 registers, insertion delay 246.3 to 270.5 ps, limit 350
   SS func: lite_clk tree, 143 registers, insertion delay 256.4 to 259.7 ps, limit 420
   SS func: skew between core_clk and lite_clk 11.8 ps over 1396 register pairs, limit 80
   clock tree: PASS in every corner and mode
   sdc readback SS func: FAIL, setup 17.934 ps (sign-off 16.231, difference +1.703)
   sdc readback TT func: FAIL, setup 104.285 ps (sign-off 103.225, difference +1.060)
   latency: PASS, 6184 cycles ... against 3 x 4096 / 2 + 64 = 6208 (24 to spare)
   equivalence: pass
   compare parasitics grade_1250 extracted: PASS, every median within 3.0%
   compare parasitics grade_1250 global_route: PASS, every median within 3.0%

The read-back of the grade's view SDC misses by 1.7 ps at SS and 1.1 ps at
TT in func and mbist, and agrees within 1 ps in the other five sessions. The
worst setup path of the grade starts at the ``m_axis_tready`` input (455 ps
outside) and ends at the clock gate of an output FIFO entry. Its input delay
counts from the mean clock arrival at the registers. The sign-off takes that
mean at each corner on its own, and the view SDC names one reference register
for every corner, which at SS arrives 1.7 ps earlier than the mean. In
release 1.2 the worst path at SS was not a port path, so the same error
showed only at TT (0.45 ps). The miss stands in ``signoff/pending``. A view
SDC whose reference register was chosen with the slow corner alone loaded,
written by hand in a session on the same database, still read 1.3 ps more at
SS and 3.4 ps more at TT, so the budget needs a view SDC per corner or
another way to carry it. Neither was built.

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
   * - clock skew, port skew (sign-off)
     - 23.5 ps, 16.9 ps
     - 27.5 ps, 11.9 ps
   * - power over the virus stream
     - 70.23 mW
     - 80.73 mW (20.85 mW in the macros)
   * - worst drop, VDD and VSS
     - 15.7 mV, 15.9 mV
     - 13.7 mV (1.95%), 12.4 mV (1.78%)
   * - synthesized cells, cell area
     - 49,732, 9,571 um2
     - 49,720, 9,621 um2
   * - wire length
     - 564,800 um
     - 579,789 um
   * - DRC stock markers not judged (135 windows)
     - 79,980 in 13 rules
     - 92,863 in 14 rules

Not run in r22: ``make own-checks-bad``, ``make hold-rc-spread`` (run on the
r21 layout, which r22 rebuilt byte for byte: +9.66, +9.83 and +8.46 ps at
1.0, 0.85 and 0.7 of the extraction) and the power-virus measurement of the
grade's netlist by the project's own scripts.
