r17: release 1.2 from a clean checkout
======================================

A clean clone of commit d814d19 under the project's parent folder, with an
empty build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It
built every stage from synthesis to the GDS, the hot-spot ECO and the views,
ran ``signoff run`` whole on the block's own configuration and on the
hand-off configuration, each recording its figures into ``runs/signoff.csv``,
and then the project's own checks on the hand-off database, which now include
the read-back of the handed-off SDC and the proof of the hand-off netlist.
That took 67 minutes. The same checkout, with that recorded
``runs/signoff.csv`` and the same build, then ran ``signoff run
signoff/gyulor_pdm_eco.toml --release`` (23 minutes). The lock check
applied in both and passed.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyulor_pdm-eco: 29 passed;
   not applicable: antenna, rebuilt, levels, faults, record
   own checks passed
   signoff run signoff/gyulor_pdm_eco.toml --release:
   PASS  lock         1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gyulor_pdm-eco: 30 passed;
   not applicable: antenna, rebuilt, levels, faults

The layout came out as that of r15: the same worst slack in every mode and
corner, the same cells, area and wire length, and the sign-off found no cell
added, removed, resized or moved by the ECO. The power and the drop are taken
over the stream that the virus sustains (r16).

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
   * - static drop, VDD and VSS
     - 3.01% (21.1 mV), 2.65% (18.5 mV)
     - 2.24% (15.7 mV), 2.28% (15.9 mV)
   * - power over the stream (5,657 to 35,475 ns)
     - 70.22 mW
     - 70.23 mW
   * - clock skew, port skew
     - 23.5 ps, 16.9 ps
     - 23.5 ps, 16.9 ps
   * - placed cells, cell area, utilization
     - 56,174, 9,571 um2, 41.5%
     - the same
   * - wire length, router violations, DRC
     - 564,800 um, 0, 0
     - 564,800 um, 0, 0
   * - DRC stock markers not judged (135 windows)
     - 70,013
     - 79,980

Own checks on the hand-off database
-----------------------------------

Every own check passed: scan shift through all 16 chains (14 of 872 flops, 2
of 873, the ``lite_clk`` chain of 143) with no wrong bit in 1,145 cycles,
reset outputs on the RTL and the netlist, memory BIST clean and with a fault
in each macro, utilization (51.87% at the floorplan, 56.05% final), SLVT share
0%, the clock trees in every corner and mode, latency 6,184 cycles against
6,208, and flat timing. The clock check now reads the view SPEF, and
``core_clk`` reaches its registers at SS in 257.3 to 281.4 ps with 24.1 ps of
skew (r15: 252.0 to 277.5 ps on the router's extraction).

The SDC read-back passed in all nine sessions:

.. code-block:: text

   sdc readback SS func: PASS, setup 31.265 ps (sign-off 31.265, difference +0.000), hold 30.168 ps (sign-off 30.168, difference +0.000)
   sdc readback TT func: PASS, setup 185.489 ps (sign-off 185.042, difference +0.447), hold 18.319 ps (sign-off 18.319, difference +0.000)
   sdc readback FF func: PASS, setup 245.992 ps (sign-off 246.054, difference -0.062), hold 9.905 ps (sign-off 9.905, difference +0.000)
   sdc readback: PASS in every corner and mode

Before the view SPEF changed, the same check on the router's own extraction
missed in every session, by 4.9 ps of setup at SS in func and up to 11.2 ps in
shift. Comparing it net by net with the sign-off's extraction gave a median
15% more capacitance a net (98.1 against 91.8 pF in all) and no via
resistance, and the router's extraction ignored the via resistances when they
were set. OpenROAD's extraction of the hand-off DEF with the platform's via
resistances equals the sign-off's in every net, so ``make views`` now writes
that one.

The proof of the hand-off netlist against the RTL passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one),
   assuming inputs held at constants: test_scan_en=0 ... boxes, compared at their pins alone: 12
   equivalence: ... (pass)

It compares the 175 outputs and the 1,668 macro pins, so the 8 registers whose
next state the sign-off's own comparison leaves to random simulation
(``u_gradient.gradient_q[320]``, ``u_gradient.gradient_q[400]``,
``u_polarization.pixel[0].cross_q[19]`` and five more) are covered through
every output and macro pin that they reach.

In the working tree, on the same hand-off database, ``make own-checks-bad``
rejected every bad case (14 minutes), the two new ones among them: the view
SDC without the input delays of ``s_axis_tvalid``, and the netlist with one
gate of the Stokes adders changed.

What else was run
-----------------

``make hold-rc-spread`` timed hold at FF with the view SPEF's resistance and
capacitance scaled down together, a stand-in for the minimum-RC corner that
the kit does not have:

.. code-block:: text

   FF func, R and C at 1.0 of the extraction: worst slack min 9.905
   FF func, R and C at 0.85 of the extraction: worst slack min 9.800
   FF func, R and C at 0.7 of the extraction: worst slack min 9.206

The worst hold paths run from a scan flip-flop's QN to the next one's SI with
under 0.1 ps of wire, so they rest on the clock tree's skew and the
flip-flop's delay, and the 0.95 early net derate leaves them with margin.

``signoff run signoff/gyulor_pdm_eco.toml --only drc --seed 2`` drew 135 other
windows of the hand-off GDS in the working tree (38 minutes): no marker in a
judged rule, and 78,933 stock markers. A third draw, stopped at first to
leave the cores to this run, ran after it with ``--seed 3`` (22 minutes): no
marker in a judged rule, and 79,476 stock markers. The three draws may
overlap, so they cover at most 405 of the 675 windows. ``.ci/run`` passed on a clean clone of d814d19 in 553 s,
beside this run.

Not run: DRC on every window, device-level LVS, timing with minimum-RC rules,
and a chip-level read of the views. The integration notes give these to the
chip.
