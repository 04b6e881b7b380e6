r27: release 2.1 from a clean checkout
======================================

A clean clone of commit 0e1e339 under the project's parent, with an empty
build folder and the lock copied in, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It rebuilt both grades, signed off the three
configurations of releases 1.2 and 2.0 and ran their own checks, then ran the
frame-counter ECO of each grade on its rebuilt hand-off database with its
views, its sign-off and its own checks. The two grades ran side by side, and
the run took 162 minutes. It exited 2, because both ECO configurations failed
one own goal.

.. code-block:: text

   SIGNOFF OPEN gyulor_pdm (not signed off): 27 passed; open: ir
   SIGNOFF PASS gyulor_pdm-eco: 29 passed
   SIGNOFF PASS gyulor_pdm_1250: 28 passed
   SIGNOFF FAIL gyulor_pdm-frames (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL gyulor_pdm_1250-frames (not signed off): 28 passed; failed: goals
   own checks passed                      (1.1 GHz and 1.25 GHz hand-off databases)
   frames checks passed                   (both ECO databases)

Releases 1.2 and 2.0. The synthesized netlists and final DEFs of both grades
and the 1.1 GHz hand-off DEF equal those of r24 byte for byte, the three
configurations give r24's verdicts, and ``--record`` left their rows of
``runs/signoff.csv`` as they were. It added the rows of the two ECO
configurations.

ECO databases
-------------

Every check of both ECO configurations passed but the goals: equivalence with
the patched synthesis, the RTL check, frozen pins, pin order, outline,
placement and clock tree (with the new leaf buffers and flops as listed
exceptions), the testbench with the patch's checks, coverage, mutants and the
gate-level runs, timing in every mode and corner, the drop, DRC and LVS. Each
missed the goal on shift-mode setup:

.. code-block:: text

   gyulor_pdm-frames       fail setup_slack_shift_SS_ns: 1.532 (at least 1.5443)
   gyulor_pdm_1250-frames  fail setup_slack_shift_SS_ns: 1.524 (at least 1.5332)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, release 2.0
     - 1.1 GHz, ECO
     - 1.25 GHz, release 2.0
     - 1.25 GHz, ECO
   * - setup func and mbist, SS
     - +31.265 ps
     - +31.266 ps
     - +16.231 ps
     - +15.825 ps
   * - setup shift, SS
     - +1,546.3 ps
     - +1,532.2 ps
     - +1,535.2 ps
     - +1,523.9 ps
   * - hold, every mode, FF
     - +9.905 ps
     - +9.905 ps
     - +9.659 ps
     - +9.890 ps
   * - hold func, SS
     - +30.2 ps
     - +30.2 ps
     - +22.9 ps
     - +22.9 ps
   * - clock skew (sign-off)
     - 23.5 ps
     - 35.8 ps
     - 27.5 ps
     - 27.5 ps
   * - power over the sustained stream
     - 70.23 mW
     - 70.40 mW
     - 80.73 mW
     - 80.96 mW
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
     - 481, 0, 0, 0
     - 
     - 504, 0, 0, 0
   * - nets rerouted
     - 
     - 748
     - 
     - 1,148
   * - wire length
     - 564,800 um
     - 576,642 um
     - 579,789 um
     - 594,170 um

Of the 1.1 GHz grade's 481 added cells, 407 are the new modules' cells from
the patched synthesis, 48 are taps and scan-enable and scan-input buffers, 7
are new clock leaf buffers and 19 are repair buffers. The 1.25 GHz grade adds
401, 48, 7 and 48. The frozen placement check passed with no start cell moved
or removed in either grade. The core scan chains hold 872 to 877 flops in
both grades (872 and 873 before), and the ``lite_clk`` chain 144 (143 before),
by the own scan shift check. Both LEF abstracts equal release 2.0's.

Cause of the goal miss
----------------------

The worst shift path of each grade runs from ``lite_rst_n``, through the
reset bypass that test mode selects and the register file's reset tree, to a
ready or valid output of the register port, with 4 ns of input and 4 ns of
output budget at 10 ns. No pin was added to any of its nets, but they lie in
the register file's channel, where the ECO placed its counters and routed
their wires, and the added coupling slowed them:

.. code-block:: text

   1.1 GHz   net6977 (rebuffer6977/Y)     9.12 fF -> 12.11 fF    73.7 -> 83.2 ps
   1.25 GHz  rebuffer2198/Y              16.72 fF -> 17.93 fF
             rebuffer2203/Y              16.33 fF -> 17.52 fF
             _5271_/Y                     5.29 fF ->  6.00 fF    arrival +11.8 ps

Two trials after this run gave every new net twice the layers' spacing, so
that new wires would keep off their neighbours. Each time the 1.1 GHz grade's
detailed route held tens of thousands of spacing and short violations (30,664
after its first optimization round in the second trial, against 254 without
the rule), and the run was stopped. The next fix to try is a shift-mode look
inside the ECO: time the start design's test-mode port paths before and after,
and open to repair the start nets of those that lost more than the goal
allows, as the ECO already does for hold. The goal stays open in ``signoff/pending`` for both grades, with
two attempts made: the taps kept off paths to output ports (r25, in this
run), and the spacing trial. Both paths keep more than 1.5 ns of slack, and
functional setup and hold meet their goals.

Not run
-------

``signoff run --release`` on the two ECO configurations was not run: a
release run fails on any open item, and both configurations fail their goal.
``make frames-checks-bad`` ran in the release checkout after the run. On both
ECO databases every bad case was rejected (the cut scan chain, BIST with
unseen and with stuck faults, the overfull floorplan and layout, the
SLVT-heavy netlist, the slow clock tree, the SDC without an input delay, the
late workload, the two-level netlist, the ECO netlist with one gate changed
and the abstract with one pin moved), but the reset-outputs case, which could
not find its patched copy of the RTL, because the ECO's checks had handed it
the patched sources. It checks the RTL alone, so from 2602f39 the ECO's bad
cases keep ``rtl/``, and that case was then rejected ("s_axil_rvalid is
unknown").
